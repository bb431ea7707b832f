// Control and status registers, the indirect RAM port and the limits and results windows.
module register_file (
  input  logic              clk,                  // ungated clk_core
  input  logic              reset,
  input  logic              bus_request,
  input  logic              bus_write,
  input  logic [11:2]       bus_address,
  input  logic [31:0]       bus_write_data,
  output logic              bus_response,
  output logic [31:0]       bus_read_data,
  output logic              bus_error,
  output logic              run,
  output logic              halt,
  output logic              start_set,
  output logic              alarm_clear,
  output logic              fault_clear,
  output logic              monitor_mode,
  output logic [7:0]        entry,
  output logic [7:0]        band,
  input  logic              halted,
  input  logic              start_pending,
  input  logic              alarm,
  input  logic              fail,
  input  logic [7:0]        micro_pc,
  input  logic              safe_enabled,         // clk_safe domain
  input  logic              safe_mask_open,       // clk_fast domain
  input  logic              fast_lost,            // clk_safe domain
  input  logic              safe_lost,            // clk_fast domain
  input  logic              capture_busy,
  input  logic              fft_busy,
  input  logic              analysis_busy,
  input  logic              capture_fault,
  input  logic [15:0]       fft_cycles,
  input  logic [3:0][15:0]  drop_count,
  input  logic [3:0][4:0]   exponent,
  input  logic              analysis_done,
  output logic              ucode_request,
  output logic              ucode_write,
  output logic [7:0]        ucode_address,
  output logic [63:0]       ucode_write_data,
  input  logic              ucode_response,
  input  logic              ucode_error,
  input  logic [63:0]       ucode_read_data,
  output logic              coef_request,
  output logic              coef_write,
  output logic              coef_select,
  output logic [7:0]        coef_address,
  output logic [31:0]       coef_write_data,
  input  logic              coef_response,
  input  logic              coef_error,
  input  logic [31:0]       coef_read_data,
  output logic              limits_request,
  output logic              limits_write,
  output logic [7:0]        limits_address,
  output logic [31:0]       limits_write_data,
  input  logic              limits_response,
  input  logic [31:0]       limits_read_data,
  output logic              results_request,
  output logic [6:0]        results_address,
  input  logic              results_response,
  input  logic [63:0]       results_read_data,
  output logic              sequencer_access,     // opens gclk_seq
  output logic              coefficient_access    // opens gclk_fft
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] FFT_CYCLES = 10'h002;
  localparam logic [9:0] DROP_COUNT = 10'h003;
  localparam logic [9:0] EXPONENT = 10'h004;
  localparam logic [9:0] STEP_COUNT = 10'h005;
  localparam logic [9:0] RAM_ADDR = 10'h008;
  localparam logic [9:0] RAM_DATA_LO = 10'h009;
  localparam logic [9:0] RAM_DATA_HI = 10'h00a;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_UCODE,
    WAIT_COEF,
    WAIT_LIMITS,
    WAIT_RESULTS
  } state_t;

  state_t      state;
  logic [9:0]  word;
  logic        csr_space;
  logic        limits_space;
  logic        results_space;
  logic [1:0]  ram_select;
  logic [7:0]  ram_address;
  logic [31:0] low_written;         // low half of the next microword
  logic [31:0] high_read;           // high half of the last RAM_DATA_LO read
  logic [31:0] result_high;         // results holding register
  logic [7:0]  error_count;
  logic [15:0] step_count;
  logic        on_safe_sync;
  logic        safe_enabled_sync;
  logic        safe_open_sync;
  logic        fast_lost_sync;
  logic        safe_lost_sync;
  logic [31:0] status_word;
  logic [31:0] csr_read;
  logic        csr_error;
  logic [17:0] drop_sum;
  logic [15:0] drop_total;
  logic        sequencer_pending;
  logic        sequencer_tail;
  logic        coefficient_pending;
  logic        coefficient_tail;

  // STATUS INPUTS

  // ON_SAFE is formed after the synchronizers, as mon_ack is formed from
  // the safe gate enable and the clk_safe mask, which come from two domains.
  sync_2ff #(
    .WIDTH (4)
  ) clock_status_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  ({safe_enabled, safe_mask_open, fast_lost, safe_lost}),
    .data_out ({safe_enabled_sync, safe_open_sync, fast_lost_sync, safe_lost_sync})
  );

  assign on_safe_sync = safe_enabled_sync && (safe_open_sync || fast_lost_sync);

  assign drop_sum = {2'd0, drop_count[0]} + {2'd0, drop_count[1]} + {2'd0, drop_count[2]} + {2'd0, drop_count[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_total <= 16'd0;
    end else if (drop_sum[17:16] != 2'd0) begin
      drop_total <= 16'hffff;
    end else begin
      drop_total <= drop_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count <= 16'd0;
    end else if (analysis_done) begin
      step_count <= step_count + 16'd1;
    end
  end

  assign status_word = {error_count, micro_pc, 5'd0, start_pending, fail, capture_fault, alarm, analysis_busy, fft_busy, capture_busy, safe_lost_sync, fast_lost_sync, on_safe_sync, halted};

  // DECODE

  assign word = bus_address[11:2];
  assign csr_space = bus_address[11:6] == 6'd0;
  assign limits_space = bus_address[11:10] == 2'b10;
  assign results_space = bus_address[11:10] == 2'b11;

  always_comb begin
    csr_read = 32'd0;
    csr_error = 1'b0;
    case (word)
      CTRL: csr_read = {8'd0, band, entry, 4'd0, start_pending, monitor_mode, 2'd0};
      STATUS: csr_read = status_word;
      FFT_CYCLES: csr_read = {16'd0, fft_cycles};
      DROP_COUNT: csr_read = {16'd0, drop_total};
      EXPONENT: csr_read = {3'd0, exponent[3], 3'd0, exponent[2], 3'd0, exponent[1], 3'd0, exponent[0]};
      STEP_COUNT: csr_read = {16'd0, step_count};
      RAM_ADDR: csr_read = {22'd0, ram_select, ram_address};
      RAM_DATA_LO: csr_read = 32'd0;
      RAM_DATA_HI: csr_read = high_read;
      default: csr_error = 1'b1;
    endcase
  end

  // ACCESS SEQUENCE

  // A refused RAM access writes nothing, keeps RAM_ADDR and counts in
  // STATUS.ERROR. Select 3 is refused like a busy RAM. A low-half write of a
  // microword only loads the holding register, so it is taken outside HALT.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bus_response <= 1'b0;
      bus_read_data <= 32'd0;
      bus_error <= 1'b0;
      run <= 1'b0;
      halt <= 1'b0;
      start_set <= 1'b0;
      alarm_clear <= 1'b0;
      fault_clear <= 1'b0;
      monitor_mode <= 1'b0;
      entry <= 8'd0;
      band <= 8'd0;
      ram_select <= 2'd0;
      ram_address <= 8'd0;
      low_written <= 32'd0;
      high_read <= 32'd0;
      result_high <= 32'd0;
      error_count <= 8'd0;
      ucode_request <= 1'b0;
      ucode_write <= 1'b0;
      ucode_address <= 8'd0;
      ucode_write_data <= 64'd0;
      coef_request <= 1'b0;
      coef_write <= 1'b0;
      coef_select <= 1'b0;
      coef_address <= 8'd0;
      coef_write_data <= 32'd0;
      limits_request <= 1'b0;
      limits_write <= 1'b0;
      limits_address <= 8'd0;
      limits_write_data <= 32'd0;
      results_request <= 1'b0;
      results_address <= 7'd0;
    end else begin
      bus_response <= 1'b0;
      bus_error <= 1'b0;
      run <= 1'b0;
      halt <= 1'b0;
      start_set <= 1'b0;
      alarm_clear <= 1'b0;
      fault_clear <= 1'b0;
      ucode_request <= 1'b0;
      coef_request <= 1'b0;
      limits_request <= 1'b0;
      results_request <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_request) begin
            if (limits_space) begin
              limits_request <= 1'b1;
              limits_write <= bus_write;
              limits_address <= bus_address[9:2];
              limits_write_data <= bus_write_data;
              state <= WAIT_LIMITS;
            end else if (results_space) begin
              if (bus_write) begin
                bus_response <= 1'b1;
                bus_error <= 1'b1;
              end else if (bus_address[2]) begin
                bus_response <= 1'b1;
                bus_read_data <= result_high;
              end else begin
                results_request <= 1'b1;
                results_address <= bus_address[9:3];
                state <= WAIT_RESULTS;
              end
            end else if (!csr_space || csr_error) begin
              bus_response <= 1'b1;
              bus_error <= 1'b1;
            end else if ((word == RAM_DATA_LO || word == RAM_DATA_HI) && ram_select == 2'd3) begin
              bus_response <= 1'b1;
              bus_error <= 1'b1;
              if (error_count != 8'hff) begin
                error_count <= error_count + 8'd1;
              end
            end else if (word == RAM_DATA_LO && ram_select == 2'd0 && bus_write) begin
              low_written <= bus_write_data;
              bus_response <= 1'b1;
            end else if (word == RAM_DATA_LO && ram_select == 2'd0) begin
              ucode_request <= 1'b1;
              ucode_write <= 1'b0;
              ucode_address <= ram_address;
              state <= WAIT_UCODE;
            end else if (word == RAM_DATA_LO) begin
              coef_request <= 1'b1;
              coef_write <= bus_write;
              coef_select <= ram_select == 2'd2;
              coef_address <= ram_address;
              coef_write_data <= bus_write_data;
              state <= WAIT_COEF;
            end else if (word == RAM_DATA_HI && bus_write && ram_select == 2'd0) begin
              ucode_request <= 1'b1;
              ucode_write <= 1'b1;
              ucode_address <= ram_address;
              ucode_write_data <= {bus_write_data, low_written};
              state <= WAIT_UCODE;
            end else begin
              bus_response <= 1'b1;
              bus_read_data <= csr_read;
              if (bus_write && word == CTRL) begin
                run <= bus_write_data[0];
                halt <= bus_write_data[1];
                monitor_mode <= bus_write_data[2];
                start_set <= bus_write_data[3];
                alarm_clear <= bus_write_data[4];
                fault_clear <= bus_write_data[5];
                entry <= bus_write_data[15:8];
                band <= bus_write_data[23:16];
              end
              if (bus_write && word == RAM_ADDR) begin
                ram_address <= bus_write_data[7:0];
                ram_select <= bus_write_data[9:8];
              end
            end
          end
        end
        WAIT_UCODE: begin
          if (ucode_response) begin
            state <= IDLE;
            bus_response <= 1'b1;
            bus_error <= ucode_error;
            bus_read_data <= ucode_read_data[31:0];
            if (ucode_error) begin
              if (error_count != 8'hff) begin
                error_count <= error_count + 8'd1;
              end
            end else begin
              ram_address <= ram_address + 8'd1;
              if (!ucode_write) begin
                high_read <= ucode_read_data[63:32];
              end
            end
          end
        end
        WAIT_COEF: begin
          if (coef_response) begin
            state <= IDLE;
            bus_response <= 1'b1;
            bus_error <= coef_error;
            bus_read_data <= coef_read_data;
            if (coef_error) begin
              if (error_count != 8'hff) begin
                error_count <= error_count + 8'd1;
              end
            end else begin
              ram_address <= ram_address + 8'd1;
              if (!coef_write) begin
                high_read <= 32'd0;
              end
            end
          end
        end
        WAIT_LIMITS: begin
          if (limits_response) begin
            state <= IDLE;
            bus_response <= 1'b1;
            bus_read_data <= limits_read_data;
          end
        end
        default: begin
          if (results_response) begin
            state <= IDLE;
            bus_response <= 1'b1;
            bus_read_data <= results_read_data[31:0];
            result_high <= results_read_data[63:32];
          end
        end
      endcase
    end
  end

  // GATE REQUESTS

  // A RAM access keeps its unit's root gate open from the request to one
  // cycle after the response, so the unit's response flop returns to zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      sequencer_pending <= 1'b0;
      sequencer_tail <= 1'b0;
      coefficient_pending <= 1'b0;
      coefficient_tail <= 1'b0;
    end else begin
      sequencer_tail <= sequencer_pending;
      coefficient_tail <= coefficient_pending;
      if (ucode_request || limits_request || results_request) begin
        sequencer_pending <= 1'b1;
      end else if (ucode_response || limits_response || results_response) begin
        sequencer_pending <= 1'b0;
      end
      if (coef_request) begin
        coefficient_pending <= 1'b1;
      end else if (coef_response) begin
        coefficient_pending <= 1'b0;
      end
    end
  end

  assign sequencer_access = ucode_request || limits_request || results_request || sequencer_pending || sequencer_tail;
  assign coefficient_access = coef_request || coefficient_pending || coefficient_tail;

endmodule
