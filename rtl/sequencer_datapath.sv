// Sequencer datapath on the gated clock: operand, accumulator, compare, loop and pointer registers and the RAM ports.
module sequencer_datapath (
  input  logic             clk,
  input  logic             reset,
  input  logic [63:12]     microword,
  input  logic             load_operand,
  input  logic             execute,
  input  logic [3:0][31:0] tone_power,
  input  logic [3:0][15:0] tone_phase,
  input  logic [3:0][31:0] spur_power,
  input  logic [3:0][8:0]  spur_bin,
  input  logic [3:0][40:0] noise_sum,
  input  logic [3:0][4:0]  exponent,
  input  logic [8:0]       result_tone_bin,
  input  logic [15:0]      result_expected_phase,
  input  logic             limits_bus_request,
  input  logic             limits_bus_write,
  input  logic [7:0]       limits_bus_address,
  input  logic [31:0]      limits_bus_write_data,
  input  logic             results_bus_request,
  input  logic [6:0]       results_bus_address,
  input  logic             limits_bus_grant,
  input  logic             limits_sequencer_grant,
  input  logic             results_bus_grant,
  input  logic             results_sequencer_grant,
  input  logic             results_sequencer_write,
  output logic             limits_chip_enable,
  output logic             limits_write_enable,
  output logic [7:0]       limits_ram_address,
  output logic [31:0]      limits_ram_write_data,
  input  logic [31:0]      limits_ram_read_data,
  output logic             results_chip_enable,
  output logic             results_write_enable,
  output logic [6:0]       results_ram_address,
  output logic [63:0]      results_ram_write_data,
  input  logic [63:0]      results_ram_read_data,
  output logic             fail,
  output logic             loop_zero,
  output logic [31:0]      step_word,
  output logic [15:0]      trim_value
);

  localparam logic [3:0] OP_STEP  = 4'd2;
  localparam logic [3:0] OP_LOAD  = 4'd4;
  localparam logic [3:0] OP_SUB   = 4'd5;
  localparam logic [3:0] OP_ABS   = 4'd6;
  localparam logic [3:0] OP_SHL   = 4'd7;
  localparam logic [3:0] OP_CMPGT = 4'd8;
  localparam logic [3:0] OP_CMPLT = 4'd9;
  localparam logic [3:0] OP_SET   = 4'd13;
  localparam logic [3:0] OP_DEC   = 4'd14;

  // MICROWORD FIELDS

  logic [3:0]  operation;
  logic [1:0]  channel;
  logic [3:0]  source;
  logic [5:0]  shift;
  logic [7:0]  address_field;
  logic        indirect;
  logic [26:0] immediate;
  logic [2:0]  set_select;

  assign operation = microword[15:12];
  assign channel = microword[17:16];
  assign source = microword[21:18];
  assign shift = microword[27:22];
  assign address_field = microword[35:28];
  assign indirect = microword[36];
  assign immediate = microword[63:37];
  assign set_select = immediate[26:24];

  logic [63:0] accumulator;
  logic [63:0] operand;
  logic [6:0]  shift_total;                // SHL amount with the exponent term
  logic [7:0]  loop_count;
  logic [7:0]  pointer;
  logic [7:0]  sequencer_address;

  assign sequencer_address = indirect ? pointer : address_field;

  // OPERAND

  logic [3:0]  effective_source;
  logic [63:0] source_value;
  logic [5:0]  operand_shift;
  logic        compare;

  assign effective_source = operation == OP_STEP ? 4'd8 : source;
  assign compare = operation == OP_CMPGT || operation == OP_CMPLT;
  assign operand_shift = compare ? shift : 6'd0;

  always_comb begin
    case (effective_source)
      4'd0:    source_value = {32'd0, tone_power[channel]};
      4'd1:    source_value = {48'd0, tone_phase[channel]};
      4'd2:    source_value = {32'd0, spur_power[channel]};
      4'd3:    source_value = {55'd0, spur_bin[channel]};
      4'd4:    source_value = {23'd0, noise_sum[channel]};
      4'd5:    source_value = {59'd0, exponent[channel]};
      4'd6:    source_value = {48'd0, result_expected_phase};
      4'd7:    source_value = {55'd0, result_tone_bin};
      4'd8:    source_value = {32'd0, limits_ram_read_data};
      4'd9:    source_value = {37'd0, immediate};
      4'd10:   source_value = results_ram_read_data;
      default: source_value = 64'd0;
    endcase
  end

  // The compare shift is applied here so that phase 3 holds only the
  // 64-bit subtract.
  always_ff @(posedge clk) begin
    if (load_operand) begin
      operand <= source_value << operand_shift;
      shift_total <= {1'b0, shift} + (immediate[0] ? {1'b0, exponent[channel], 1'b0} : 7'd0);
    end
  end

  assign step_word = operand[31:0];

  // ARITHMETIC

  logic [64:0] difference;
  logic        below;
  logic        equal;
  logic [15:0] low_half;
  logic [15:0] magnitude;
  logic [63:0] shift_mask;
  logic        shift_overflow;
  logic [63:0] shifted;

  assign difference = {1'b0, accumulator} - {1'b0, operand};
  assign below = difference[64];
  assign equal = accumulator == operand;

  assign low_half = accumulator[15:0];
  assign magnitude = low_half[15] ? 16'd0 - low_half : low_half;

  // A one shifted out saturates to all ones.
  assign shift_mask = ~(64'hffff_ffff_ffff_ffff >> shift_total[5:0]);
  assign shift_overflow = shift_total[6] ? accumulator != 64'd0 : (accumulator & shift_mask) != 64'd0;

  always_comb begin
    if (shift_overflow)
      shifted = 64'hffff_ffff_ffff_ffff;
    else if (shift_total[6])
      shifted = 64'd0;
    else
      shifted = accumulator << shift_total[5:0];
  end

  // EXECUTE

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= 64'd0;
    end
    else if (execute) begin
      case (operation)
        OP_LOAD: accumulator <= operand;
        OP_SUB:  accumulator <= difference[63:0];
        OP_ABS:  accumulator <= {48'd0, magnitude};
        OP_SHL:  accumulator <= shifted;
        default: accumulator <= accumulator;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end
    else if (execute) begin
      if (operation == OP_CMPGT && !below && !equal)
        fail <= 1'b1;
      else if (operation == OP_CMPLT && below)
        fail <= 1'b1;
      else if (operation == OP_SET && set_select == 3'd3)
        fail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_count <= 8'd0;
    end
    else if (execute) begin
      if (operation == OP_SET && set_select == 3'd0)
        loop_count <= immediate[7:0];
      else if (operation == OP_DEC && loop_count != 8'd0)
        loop_count <= loop_count - 8'd1;
    end
  end

  // SET PTR takes precedence over the increment of an indirect access.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 8'd0;
    end
    else if (execute) begin
      if (operation == OP_SET && set_select == 3'd2)
        pointer <= immediate[7:0];
      else if (indirect)
        pointer <= pointer + 8'd1;
    end
  end

  assign loop_zero = loop_count == 8'd0;
  assign trim_value = accumulator[15:0];

  // BUS REQUEST HOLD

  // These load on the request edge, which the root gate passes because the
  // request is part of its enable.
  logic        limits_hold_write;
  logic [7:0]  limits_hold_address;
  logic [31:0] limits_hold_data;
  logic [6:0]  results_hold_address;

  always_ff @(posedge clk) begin
    if (limits_bus_request) begin
      limits_hold_write <= limits_bus_write;
      limits_hold_address <= limits_bus_address;
      limits_hold_data <= limits_bus_write_data;
    end
    if (results_bus_request)
      results_hold_address <= results_bus_address;
  end

  // RAM PORTS

  assign limits_chip_enable = limits_bus_grant || limits_sequencer_grant;
  assign limits_write_enable = limits_bus_grant && limits_hold_write;
  assign limits_ram_address = limits_bus_grant ? limits_hold_address : sequencer_address;
  assign limits_ram_write_data = limits_hold_data;

  assign results_chip_enable = results_bus_grant || results_sequencer_grant;
  assign results_write_enable = results_sequencer_grant && results_sequencer_write;
  assign results_ram_address = results_bus_grant ? results_hold_address : sequencer_address[6:0];
  assign results_ram_write_data = accumulator;

endmodule
