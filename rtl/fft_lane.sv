// One FFT channel: four working banks, their port multiplexers, the butterfly and the block exponent.
module fft_lane
  import gusli_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          capture_write,
  input  logic          capture_pair,
  input  logic [8:0]    capture_index,
  input  logic [31:0]   capture_data,
  input  logic          analysis_read,
  input  logic          analysis_pair,
  input  logic [8:0]    analysis_index,
  output logic [31:0]   analysis_data,
  input  lane_control_t lane_control,
  output lane_status_t  lane_status
);

  logic        capture_parity;
  logic        analysis_parity;
  logic [31:0] bank_read_data [4];
  logic [31:0] even_result;
  logic [31:0] odd_result;

  assign capture_parity = ^capture_index;
  assign analysis_parity = ^analysis_index;

  // BANK PORTS

  // Write data is held once per parity, because no two banks of one parity
  // are ever written in the same cycle.
  logic [31:0] write_data [2];

  always_ff @(posedge clk) begin
    if (lane_control.write_enable) begin
      write_data[0] <= even_result;
      write_data[1] <= odd_result;
    end
    else if (capture_write) begin
      write_data[capture_parity] <= capture_data;
    end
  end

  // The interlock in fft_control keeps the FFT, the capture writer and the
  // analysis reader on separate banks, so the priority order never decides
  // between two live requests.
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    localparam logic PAIR = bank[1];
    localparam logic PARITY = bank[0];

    logic        fft_write_hit;
    logic        fft_read_hit;
    logic        capture_hit;
    logic        analysis_hit;
    logic        next_enable;
    logic        next_write;
    logic [7:0]  fft_address;
    logic [7:0]  next_address;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;

    assign fft_write_hit = lane_control.write_enable && lane_control.write_pair == PAIR;
    assign fft_read_hit = lane_control.read_enable && lane_control.read_pair == PAIR;
    assign capture_hit = capture_write && capture_pair == PAIR && capture_parity == PARITY;
    assign analysis_hit = analysis_read && analysis_pair == PAIR && analysis_parity == PARITY;
    assign next_enable = fft_write_hit || fft_read_hit || capture_hit || analysis_hit;
    assign next_write = fft_write_hit || (capture_hit && !fft_read_hit);

    assign fft_address = PARITY ? (fft_write_hit ? lane_control.write_address_odd : lane_control.read_address_odd)
                                : (fft_write_hit ? lane_control.write_address_even : lane_control.read_address_even);
    assign next_address = (fft_write_hit || fft_read_hit) ? fft_address : capture_hit ? capture_index[8:1] : analysis_index[8:1];

    // Bank registers
    always_ff @(posedge clk) begin
      if (reset) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end
      else begin
        chip_enable <= next_enable;
        write_enable <= next_write;
      end
    end

    always_ff @(posedge clk) begin
      if (next_enable)
        address <= next_address;
    end

    sram_256x32 memory (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[PARITY]),
      .read_data    (bank_read_data[bank])
    );
  end

  // FFT READ DATA

  logic [31:0] even_data;
  logic [31:0] odd_data;

  always_ff @(posedge clk) begin
    if (lane_control.read_data_valid) begin
      even_data <= lane_control.read_pair ? bank_read_data[2] : bank_read_data[0];
      odd_data <= lane_control.read_pair ? bank_read_data[3] : bank_read_data[1];
    end
  end

  // BUTTERFLY

  logic [1:0] block_shift;
  logic       window_pass;

  // The pass kind is a level that changes only between passes, at least three cycles before the
  // first operands of the next pass reach the multipliers, so a local copy one cycle late is
  // exact. It keeps the control flop of fft_control off the multiplier select paths of all lanes.
  always_ff @(posedge clk) begin
    if (reset)
      window_pass <= 1'b0;
    else
      window_pass <= lane_control.window_pass;
  end

  butterfly arithmetic (
    .clk          (clk),
    .window_pass  (window_pass),
    .block_shift  (block_shift),
    .operand_swap (lane_control.operand_swap),
    .even_data    (even_data),
    .odd_data     (odd_data),
    .coefficient  (lane_control.coefficient),
    .write_swap   (lane_control.write_swap),
    .even_result  (even_result),
    .odd_result   (odd_result)
  );

  // BLOCK FLOATING POINT

  logic               peak_13;  // a written part reached 2^13 in magnitude
  logic               peak_14;  // a written part reached 2^14 in magnitude
  logic signed [15:0] written_part [4];
  logic [3:0]         part_13;
  logic [3:0]         part_14;
  logic [1:0]         next_shift;
  logic [4:0]         exponent_sum;

  assign written_part[0] = even_result[31:16];
  assign written_part[1] = even_result[15:0];
  assign written_part[2] = odd_result[31:16];
  assign written_part[3] = odd_result[15:0];

  for (genvar part = 0; part < 4; part++) begin : peaks
    assign part_13[part] = written_part[part] >= 16'sd8192 || written_part[part] <= -16'sd8192;
    assign part_14[part] = written_part[part] >= 16'sd16384 || written_part[part] <= -16'sd16384;
  end

  assign next_shift = peak_14 ? 2'd2 : peak_13 ? 2'd1 : 2'd0;

  // The shift of a pass comes from the peak of the pass before it, which
  // has fully drained when the first read of the pass is issued.
  always_ff @(posedge clk) begin
    if (reset) begin
      peak_13 <= 1'b0;
      peak_14 <= 1'b0;
      block_shift <= 2'd0;
      exponent_sum <= 5'd0;
      lane_status.exponent <= 5'd0;
    end
    else begin
      if (lane_control.pass_start) begin
        peak_13 <= 1'b0;
        peak_14 <= 1'b0;
        block_shift <= lane_control.window_pass ? 2'd0 : next_shift;
        exponent_sum <= lane_control.window_pass ? 5'd0 : exponent_sum + 5'(next_shift);
      end
      else if (lane_control.write_enable) begin
        peak_13 <= peak_13 || (|part_13);
        peak_14 <= peak_14 || (|part_14);
      end
      if (lane_control.finish)
        lane_status.exponent <= exponent_sum;
    end
  end

  // ANALYSIS READ DATA

  logic       analysis_valid_1;
  logic       analysis_valid_2;
  logic [1:0] analysis_bank_1;
  logic [1:0] analysis_bank_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      analysis_valid_1 <= 1'b0;
      analysis_valid_2 <= 1'b0;
    end
    else begin
      analysis_valid_1 <= analysis_read;
      analysis_valid_2 <= analysis_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    analysis_bank_1 <= {analysis_pair, analysis_parity};
    analysis_bank_2 <= analysis_bank_1;
  end

  assign analysis_data = analysis_valid_2 ? bank_read_data[analysis_bank_2] : 32'd0;

endmodule
