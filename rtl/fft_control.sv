// FFT sequencing, coefficient RAMs and the capture, FFT and analysis interlock for the four lanes.
module fft_control
  import gusli_pkg::*;
#(
  parameter int BUTTERFLY_UNITS = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          capture_request,
  output logic          capture_accept,
  output logic          capture_arm,
  output logic          capture_pair,
  input  logic          capture_done,
  input  logic [8:0]    step_tone_bin,
  input  logic [7:0]    step_phase_code,
  input  logic [7:0]    step_band,
  output logic          fft_busy,
  output logic          fft_done,
  output logic [15:0]   fft_cycles,
  output logic          analysis_start,
  output logic          analysis_pair,
  output logic [8:0]    analysis_tone_bin,
  output logic [7:0]    analysis_phase_code,
  output logic [7:0]    analysis_band,
  input  logic          analysis_busy,
  output lane_control_t lane_control,
  input  logic          coef_request,
  input  logic          coef_write,
  input  logic          coef_select,
  input  logic [7:0]    coef_address,
  input  logic [31:0]   coef_write_data,
  output logic          coef_response,
  output logic          coef_error,
  output logic [31:0]   coef_read_data,
  output logic          lane_clock_enable,
  output logic          fft_clock_enable
);

  // Only four butterfly units are built.
  if (BUTTERFLY_UNITS != 4) begin : unsupported_butterfly_units
    $error("fft_control supports BUTTERFLY_UNITS = 4 only");
  end

  localparam int DRAIN_LAST = FFT_READ_TO_WRITE - 1;
  localparam int ARM_GUARD = 3;

  logic capture_active;
  logic fft_waiting;
  logic fft_running;
  logic capture_start;
  logic fft_launch;
  logic coef_active;
  logic write_last;

  // INTERLOCK AND BANK PAIRS

  // A capture arms only with the engine idle. The capture units clear their
  // done level a cycle or two after the arm, so done is ignored for
  // ARM_GUARD cycles to avoid starting on the previous capture's level.
  logic [1:0] arm_guard;
  logic       next_pair;

  assign capture_start = capture_request && !capture_active && !fft_waiting && !fft_running;
  assign fft_launch = fft_waiting && !analysis_busy && !coef_active;
  assign fft_busy = fft_waiting || fft_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_accept <= 1'b0;
      capture_arm <= 1'b0;
      capture_active <= 1'b0;
      capture_pair <= 1'b0;
      next_pair <= 1'b0;
      arm_guard <= 2'd0;
      fft_waiting <= 1'b0;
    end
    else begin
      capture_accept <= capture_start;
      capture_arm <= capture_start;
      if (capture_start) begin
        capture_active <= 1'b1;
        capture_pair <= next_pair;
        next_pair <= !next_pair;
        arm_guard <= 2'(ARM_GUARD);
      end
      else if (capture_active) begin
        if (arm_guard != 2'd0)
          arm_guard <= arm_guard - 2'd1;
        else if (capture_done) begin
          capture_active <= 1'b0;
          fft_waiting <= 1'b1;
        end
      end
      if (fft_launch)
        fft_waiting <= 1'b0;
    end
  end

  // STEP CONTEXT PER PAIR

  logic [8:0] context_tone_bin [2];
  logic [7:0] context_phase_code [2];
  logic [7:0] context_band [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int pair = 0; pair < 2; pair++) begin
        context_tone_bin[pair] <= 9'd0;
        context_phase_code[pair] <= 8'd0;
        context_band[pair] <= 8'd0;
      end
    end
    else if (capture_start) begin
      context_tone_bin[next_pair] <= step_tone_bin;
      context_phase_code[next_pair] <= step_phase_code;
      context_band[next_pair] <= step_band;
    end
  end

  assign analysis_tone_bin = context_tone_bin[analysis_pair];
  assign analysis_phase_code = context_phase_code[analysis_pair];
  assign analysis_band = context_band[analysis_pair];

  // PASS AND BUTTERFLY COUNTERS

  logic [3:0] pass;
  logic [7:0] pass_mask;     // index bits below the butterfly bit, as word bits
  logic       pass_is_window;
  logic       issue_valid;
  logic [7:0] issue_count;
  logic [2:0] drain_count;
  logic       pass_advance;

  assign pass_is_window = pass == 4'd0;
  assign pass_advance = !issue_valid && drain_count == 3'(DRAIN_LAST) && pass != 4'(FFT_PASSES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fft_running <= 1'b0;
      pass <= 4'd0;
      pass_mask <= 8'd0;
      issue_valid <= 1'b0;
      issue_count <= 8'd0;
      drain_count <= 3'd0;
    end
    else if (fft_launch) begin
      fft_running <= 1'b1;
      pass <= 4'd0;
      pass_mask <= 8'd0;
      issue_valid <= 1'b1;
      issue_count <= 8'd0;
      drain_count <= 3'd0;
    end
    else if (fft_running) begin
      if (issue_valid) begin
        issue_count <= issue_count + 8'd1;
        if (issue_count == 8'(BANK_WORDS - 1))
          issue_valid <= 1'b0;
      end
      else if (drain_count != 3'(DRAIN_LAST))
        drain_count <= drain_count + 3'd1;
      if (pass_advance) begin
        pass <= pass + 4'd1;
        pass_mask <= pass_is_window ? 8'hff : pass_mask >> 1;
        issue_valid <= 1'b1;
        drain_count <= 3'd0;
      end
      if (write_last)
        fft_running <= 1'b0;
    end
  end

  // ISSUE PIPELINE

  // Stage k holds the butterfly issued k cycles earlier. The lane sees a
  // read one cycle after issue, so stage k feeds the lane_control fields
  // that the lane uses k cycles after the read command.
  logic       stage_valid [1:7];
  logic [7:0] stage_count [1:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k < 8; k++) begin
        stage_valid[k] <= 1'b0;
        stage_count[k] <= 8'd0;
      end
    end
    else begin
      stage_valid[1] <= issue_valid;
      stage_count[1] <= issue_count;
      for (int k = 2; k < 8; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
        stage_count[k] <= stage_count[k - 1];
      end
    end
  end

  // BANK ADDRESSES

  // Operand a has its butterfly bit at 0 and lives in bank parity(count);
  // operand b differs from it in word bit (butterfly bit - 1). The window
  // pass and stage 9 have an empty mask, and both operands share one word.
  logic [7:0] read_word_a;
  logic [7:0] read_word_b;
  logic       read_parity;
  logic [7:0] write_word_a;
  logic [7:0] write_word_b;
  logic       write_parity;
  logic [7:0] pair_bit;

  assign pair_bit = pass_mask & ~(pass_mask >> 1);
  assign read_word_a = (issue_count & ~pass_mask) | ((issue_count & pass_mask) >> 1);
  assign read_word_b = read_word_a | pair_bit;
  assign read_parity = ^issue_count;
  assign write_word_a = (stage_count[7] & ~pass_mask) | ((stage_count[7] & pass_mask) >> 1);
  assign write_word_b = write_word_a | pair_bit;
  assign write_parity = ^stage_count[7];

  // LANE CONTROL

  logic [31:0] coefficient_stage;
  logic        last_write_issue;

  assign last_write_issue = stage_valid[7] && stage_count[7] == 8'(BANK_WORDS - 1) && pass == 4'(FFT_PASSES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_control.read_enable <= 1'b0;
      lane_control.read_pair <= 1'b0;
      lane_control.read_address_even <= 8'd0;
      lane_control.read_address_odd <= 8'd0;
      lane_control.pass_start <= 1'b0;
      lane_control.window_pass <= 1'b0;
      lane_control.read_data_valid <= 1'b0;
      lane_control.operand_swap <= 1'b0;
      lane_control.write_enable <= 1'b0;
      lane_control.write_pair <= 1'b0;
      lane_control.write_address_even <= 8'd0;
      lane_control.write_address_odd <= 8'd0;
      lane_control.write_swap <= 1'b0;
      lane_control.finish <= 1'b0;
      write_last <= 1'b0;
    end
    else begin
      lane_control.read_enable <= issue_valid;
      lane_control.read_pair <= capture_pair ^ pass[0];
      lane_control.read_address_even <= read_parity ? read_word_b : read_word_a;
      lane_control.read_address_odd <= read_parity ? read_word_a : read_word_b;
      lane_control.pass_start <= issue_valid && issue_count == 8'd0;
      lane_control.window_pass <= pass_is_window;
      lane_control.read_data_valid <= stage_valid[2];
      lane_control.operand_swap <= ^stage_count[3];
      lane_control.write_enable <= stage_valid[7];
      lane_control.write_pair <= !(capture_pair ^ pass[0]);
      lane_control.write_address_even <= write_parity ? write_word_b : write_word_a;
      lane_control.write_address_odd <= write_parity ? write_word_a : write_word_b;
      lane_control.write_swap <= write_parity;
      lane_control.finish <= last_write_issue;
      write_last <= last_write_issue;
    end
  end

  always_ff @(posedge clk) begin
    lane_control.coefficient <= coefficient_stage;
  end

  // COMPLETION AND CYCLE COUNT

  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      fft_done <= 1'b0;
      fft_cycles <= 16'd0;
      cycle_count <= 16'd0;
      analysis_start <= 1'b0;
      analysis_pair <= 1'b0;
    end
    else begin
      fft_done <= write_last;
      analysis_start <= write_last;
      if (issue_valid && issue_count == 8'd0 && pass_is_window)
        cycle_count <= 16'd1;
      else if (fft_running)
        cycle_count <= cycle_count + 16'd1;
      if (write_last) begin
        fft_cycles <= cycle_count;
        analysis_pair <= capture_pair;
      end
    end
  end

  // TWIDDLE AND WINDOW RAMS

  logic        coef_accept;
  logic        coef_refuse;
  logic        coef_stage_1;
  logic        coef_stage_2;
  logic        coef_select_1;
  logic        coef_select_2;
  logic        twiddle_enable;
  logic        window_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] twiddle_read_data;
  logic [31:0] window_read_data;
  logic [7:0]  twiddle_index;

  assign coef_accept = coef_request && !fft_busy;
  assign coef_refuse = coef_request && fft_busy;
  assign coef_active = coef_request || coef_stage_1 || coef_stage_2;
  assign twiddle_index = 8'((stage_count[1] & pass_mask) << (pass - 4'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_enable <= 1'b0;
      window_enable <= 1'b0;
      ram_write <= 1'b0;
    end
    else if (coef_accept) begin
      twiddle_enable <= !coef_select;
      window_enable <= coef_select;
      ram_write <= coef_write;
    end
    else begin
      twiddle_enable <= stage_valid[1] && !pass_is_window;
      window_enable <= stage_valid[1] && pass_is_window;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_accept) begin
      ram_address <= coef_address;
      ram_write_data <= coef_write_data;
    end
    else if (stage_valid[1])
      ram_address <= pass_is_window ? stage_count[1] : twiddle_index;
  end

  sram_256x32 twiddle_memory (
    .clk          (clk),
    .chip_enable  (twiddle_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (twiddle_read_data)
  );

  sram_256x32 window_memory (
    .clk          (clk),
    .chip_enable  (window_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (window_read_data)
  );

  // Prefetch register stage next to the RAMs; lane_control.coefficient is the second.
  always_ff @(posedge clk) begin
    if (stage_valid[3])
      coefficient_stage <= pass_is_window ? window_read_data : twiddle_read_data;
  end

  // COEFFICIENT PORT

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_stage_1 <= 1'b0;
      coef_stage_2 <= 1'b0;
      coef_select_1 <= 1'b0;
      coef_select_2 <= 1'b0;
      coef_response <= 1'b0;
      coef_error <= 1'b0;
      coef_read_data <= 32'd0;
    end
    else begin
      coef_stage_1 <= coef_accept;
      coef_stage_2 <= coef_stage_1;
      coef_select_1 <= coef_select;
      coef_select_2 <= coef_select_1;
      coef_response <= coef_refuse || coef_stage_2;
      coef_error <= coef_refuse;
      if (coef_stage_2)
        coef_read_data <= coef_select_2 ? window_read_data : twiddle_read_data;
    end
  end

  // CLOCK ENABLES

  // The lanes keep their clock two cycles past the last activity, so the
  // final bank write and analysis read reach the SRAM edge.
  logic lane_activity;
  logic lane_activity_1;
  logic lane_activity_2;

  assign lane_activity = capture_active || fft_waiting || fft_running || analysis_busy || analysis_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_activity_1 <= 1'b0;
      lane_activity_2 <= 1'b0;
    end
    else begin
      lane_activity_1 <= lane_activity;
      lane_activity_2 <= lane_activity_1;
    end
  end

  assign lane_clock_enable = lane_activity || lane_activity_1 || lane_activity_2;
  assign fft_clock_enable = lane_clock_enable || capture_request || capture_accept || fft_done || coef_active || coef_response;

endmodule
