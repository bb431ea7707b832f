// Microprogram control automaton with forced addressing, on the ungated core clock.
module sequencer_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        halt,
  input  logic [7:0]  entry,
  input  logic        start_set,
  input  logic        alarm_clear,
  output logic        halted,
  output logic        start_pending,
  output logic        alarm,
  output logic [7:0]  micro_pc,
  output logic        capture_request,
  input  logic        capture_accept,
  input  logic        capture_done,
  input  logic        capture_fault,
  input  logic        fft_done,
  input  logic        analysis_done,
  input  logic        fail,
  input  logic        loop_zero,
  input  logic        ucode_request,
  input  logic        ucode_write,
  input  logic [7:0]  ucode_address,
  output logic        ucode_response,
  output logic        ucode_error,
  output logic        ucode_chip_enable,
  output logic        ucode_write_enable,
  output logic [7:0]  ucode_ram_address,
  input  logic [63:0] ucode_ram_read_data,
  output logic [63:12] operation_word,
  output logic        limits_request,
  output logic        results_request,
  output logic        results_write,
  input  logic        limits_grant,
  input  logic        results_grant,
  output logic        load_operand,
  output logic        execute,
  output logic        step_load,
  output logic        trim_load,
  output logic        clock_enable
);

  localparam logic [3:0] OP_HALT    = 4'd1;
  localparam logic [3:0] OP_STEP    = 4'd2;
  localparam logic [3:0] OP_CAPTURE = 4'd3;
  localparam logic [3:0] OP_LOAD    = 4'd4;
  localparam logic [3:0] OP_SUB     = 4'd5;
  localparam logic [3:0] OP_ABS     = 4'd6;
  localparam logic [3:0] OP_SHL     = 4'd7;
  localparam logic [3:0] OP_CMPGT   = 4'd8;
  localparam logic [3:0] OP_CMPLT   = 4'd9;
  localparam logic [3:0] OP_STORE   = 4'd10;
  localparam logic [3:0] OP_TRIM    = 4'd11;
  localparam logic [3:0] OP_ALARM   = 4'd12;
  localparam logic [3:0] OP_SET     = 4'd13;
  localparam logic [3:0] OP_DEC     = 4'd14;

  localparam logic [3:0] SRC_LIMITS  = 4'd8;
  localparam logic [3:0] SRC_RESULTS = 4'd10;

  // MICROWORD FIELDS

  logic [7:0] next_field;
  logic [3:0] condition_select;
  logic [3:0] operation;
  logic [3:0] source;
  logic       indirect;
  logic [2:0] set_select;
  logic [15:0] immediate_low;
  logic [63:0] microword;

  assign next_field = microword[7:0];
  assign condition_select = microword[11:8];
  assign operation = microword[15:12];
  assign source = microword[21:18];
  assign indirect = microword[36];
  assign immediate_low = microword[52:37];
  assign set_select = microword[63:61];

  logic running;
  logic [1:0] phase;                       // four core cycles a microword
  logic [7:0] current_address;
  logic [7:0] next_address;
  logic       fetch;                       // next microword must be read from the RAM
  logic       waiting;                     // this pass found the word waiting on itself
  logic       held;                        // operation already ran, only the condition is looked at

  assign running = !halted;
  assign micro_pc = current_address;
  assign operation_word = microword[63:12];
  assign execute = running && phase == 2'd3 && !held;

  // OPERATION DECODE

  logic uses_operand;
  logic needs_limits;
  logic needs_results_read;
  logic needs_read;
  logic needs_datapath;
  logic capture_wait;

  assign uses_operand = operation == OP_LOAD || operation == OP_SUB || operation == OP_CMPGT || operation == OP_CMPLT;
  assign needs_limits = operation == OP_STEP || (uses_operand && source == SRC_LIMITS);
  assign needs_results_read = uses_operand && source == SRC_RESULTS;
  assign results_write = operation == OP_STORE;
  assign needs_read = needs_limits || needs_results_read;
  assign capture_wait = operation == OP_CAPTURE && !held && !capture_accept;

  // TRIM, ALARM, CAPTURE, HALT and the two no-ops leave the datapath alone.
  always_comb begin
    case (operation)
      OP_STEP, OP_LOAD, OP_SUB, OP_ABS, OP_SHL, OP_CMPGT, OP_CMPLT, OP_STORE, OP_SET, OP_DEC:
        needs_datapath = 1'b1;
      default:
        needs_datapath = indirect;
    endcase
  end

  // CONDITIONS

  logic capture_done_seen;
  logic capture_fault_seen;
  logic fft_done_seen;
  logic analysis_done_seen;
  logic capture_done_flag;
  logic capture_fault_flag;
  logic fft_done_flag;
  logic analysis_done_flag;
  logic [15:0] timer;
  logic condition;
  logic evaluate;
  logic found;
  logic [7:0] branch_address;

  always_comb begin
    case (condition_select)
      4'd1:    condition = start_pending;
      4'd2:    condition = capture_done_flag;
      4'd3:    condition = capture_fault_flag;
      4'd4:    condition = fft_done_flag;
      4'd5:    condition = analysis_done_flag;
      4'd6:    condition = fail;
      4'd7:    condition = loop_zero;
      4'd8:    condition = timer == 16'd0;
      4'd9:    condition = 1'b1;
      default: condition = 1'b0;
    endcase
  end

  // The condition is taken in the first cycle, before the operation acts.
  assign evaluate = running && phase == 2'd0 && !halt;
  assign found = evaluate && condition;
  assign branch_address = next_field + {7'd0, condition};

  // Done inputs may be pulses or levels, so their rising edges set the flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_done_seen <= 1'b0;
      capture_fault_seen <= 1'b0;
      fft_done_seen <= 1'b0;
      analysis_done_seen <= 1'b0;
    end
    else begin
      capture_done_seen <= capture_done;
      capture_fault_seen <= capture_fault;
      fft_done_seen <= fft_done;
      analysis_done_seen <= analysis_done;
    end
  end

  // A flag found set is cleared, and a new event in the same cycle wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      capture_done_flag <= 1'b0;
      capture_fault_flag <= 1'b0;
      fft_done_flag <= 1'b0;
      analysis_done_flag <= 1'b0;
    end
    else begin
      start_pending <= start_set || (start_pending && !(found && condition_select == 4'd1));
      capture_done_flag <= (capture_done && !capture_done_seen) || (capture_done_flag && !(found && condition_select == 4'd2));
      capture_fault_flag <= ((capture_fault && !capture_fault_seen) || capture_fault_flag) && !capture_accept;
      fft_done_flag <= (fft_done && !fft_done_seen) || (fft_done_flag && !(found && condition_select == 4'd4));
      analysis_done_flag <= (analysis_done && !analysis_done_seen) || (analysis_done_flag && !(found && condition_select == 4'd5));
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      timer <= 16'd0;
    else if (execute && operation == OP_SET && set_select == 3'd1)
      timer <= immediate_low;
    else if (timer != 16'd0)
      timer <= timer - 16'd1;
  end

  // MICROWORD SEQUENCE

  // RUN enters at phase 2 to fetch ENTRY. A microword whose next address is
  // its own is kept in the register and the RAM is not read again. Once it
  // has run on a false condition it is held, and later passes only sample
  // the condition.
  always_ff @(posedge clk) begin
    if (reset) begin
      halted <= 1'b1;
      phase <= 2'd0;
      microword <= 64'd0;
      current_address <= 8'd0;
      next_address <= 8'd0;
      fetch <= 1'b0;
      waiting <= 1'b0;
      held <= 1'b0;
    end
    else if (halted) begin
      if (run) begin
        halted <= 1'b0;
        phase <= 2'd2;
        next_address <= entry;
        fetch <= 1'b1;
        waiting <= 1'b0;
        held <= 1'b0;
      end
    end
    else if (halt || (execute && operation == OP_HALT)) begin
      halted <= 1'b1;
      phase <= 2'd0;
      microword <= 64'd0;
      fetch <= 1'b0;
      waiting <= 1'b0;
      held <= 1'b0;
    end
    else begin
      case (phase)
        2'd0: begin
          next_address <= branch_address;
          fetch <= branch_address != current_address && operation != OP_HALT;
          waiting <= next_field == current_address && !condition;
          phase <= 2'd1;
        end
        2'd1: begin
          if (!capture_wait)
            phase <= 2'd2;
        end
        2'd2: begin
          phase <= 2'd3;
        end
        default: begin
          phase <= 2'd0;
          held <= waiting;
          if (fetch) begin
            microword <= ucode_ram_read_data;
            current_address <= next_address;
          end
        end
      endcase
    end
  end

  assign capture_request = running && phase == 2'd1 && operation == OP_CAPTURE && !held;

  // MICROPROGRAM RAM PORT

  // Software owns the port in HALT and is refused otherwise.
  always_ff @(posedge clk) begin
    if (reset) begin
      ucode_response <= 1'b0;
      ucode_error <= 1'b0;
    end
    else begin
      ucode_response <= ucode_request;
      ucode_error <= ucode_request && running;
    end
  end

  assign ucode_chip_enable = halted ? ucode_request : phase == 2'd2 && fetch;
  assign ucode_write_enable = halted && ucode_request && ucode_write;
  assign ucode_ram_address = halted ? ucode_address : next_address;

  // LIMITS AND RESULTS ACCESS

  // The access is asked for in phase 0. It can lose once to the bus, and
  // the alternating priority then grants it in phase 1.
  logic access_granted;
  logic read_returning;
  logic granted;

  assign granted = limits_grant || results_grant;
  assign limits_request = running && !held && (phase == 2'd0 || (phase == 2'd1 && !access_granted)) && needs_limits;
  assign results_request = running && !held && (phase == 2'd0 || (phase == 2'd1 && !access_granted)) && (needs_results_read || results_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      access_granted <= 1'b0;
      read_returning <= 1'b0;
    end
    else begin
      access_granted <= (access_granted || granted) && phase != 2'd3;
      read_returning <= granted && needs_read;
    end
  end

  assign load_operand = running && !held && ((phase == 2'd1 && !needs_read) || read_returning);

  // STROBES AND ALARM

  assign step_load = execute && operation == OP_STEP;
  assign trim_load = execute && operation == OP_TRIM;

  always_ff @(posedge clk) begin
    if (reset)
      alarm <= 1'b0;
    else
      alarm <= (alarm && !alarm_clear) || (execute && operation == OP_ALARM && fail);
  end

  // DATAPATH CLOCK

  // A held word of any operation, a no-op and a CAPTURE waiting for its
  // accept keep the datapath clock and the microprogram RAM stopped.
  assign clock_enable = running && ((needs_datapath && !held) || (phase == 2'd2 && fetch));

endmodule
