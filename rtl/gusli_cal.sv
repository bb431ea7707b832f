// Gusli-CAL transceiver self-measurement engine.
module gusli_cal
  import gusli_pkg::*;
(
  input  logic        clk_fast,
  input  logic        clk_safe,
  input  logic        rst_n,
  input  logic        mon_req,
  output logic        mon_ack,
  input  logic        clk_cap,
  input  logic        cap_rst_n,
  input  logic [3:0]  cap_valid,
  input  logic [15:0] cap_i0,
  input  logic [15:0] cap_i1,
  input  logic [15:0] cap_i2,
  input  logic [15:0] cap_i3,
  input  logic [15:0] cap_q0,
  input  logic [15:0] cap_q1,
  input  logic [15:0] cap_q2,
  input  logic [15:0] cap_q3,
  output logic [23:0] rf_nco_freq,
  output logic [7:0]  rf_phase_code,
  output logic        rf_update,
  output logic [7:0]  rf_trim_addr,
  output logic [15:0] rf_trim_data,
  output logic        rf_trim_we,
  output logic        alarm,
  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic clk_core;
  logic cap_clock;
  logic apb_clock;
  logic fast_lost;
  logic safe_lost;
  logic safe_enabled;
  logic safe_mask_open;
  logic core_reset;
  logic cap_reset;
  logic core_reset_cap;
  logic cap_reset_core;
  logic apb_reset;
  logic core_reset_apb;
  logic apb_reset_core;
  logic fifo_write_reset;

  logic gclk_lane0;
  logic gclk_lane1;
  logic gclk_lane2;
  logic gclk_lane3;
  logic gclk_fft;
  logic gclk_analysis;
  logic gclk_seq;
  logic gclk_fifo_read;
  logic gclk_fifo_write;

  // UNIT SIGNALS

  logic              monitor_mode;
  logic              run;
  logic              halt;
  logic              start_set;
  logic              alarm_clear;
  logic              fault_clear;
  logic [7:0]        entry;
  logic [7:0]        band;
  logic              halted;
  logic              start_pending;
  logic              fail;
  logic [7:0]        micro_pc;

  logic              bus_request;
  logic              bus_write;
  logic [11:2]       bus_address;
  logic [31:0]       bus_write_data;
  logic              bus_response;
  logic [31:0]       bus_read_data;
  logic              bus_error;

  logic              ucode_request;
  logic              ucode_write;
  logic [7:0]        ucode_address;
  logic [63:0]       ucode_write_data;
  logic              ucode_response;
  logic              ucode_error;
  logic [63:0]       ucode_read_data;
  logic              coef_request;
  logic              coef_write;
  logic              coef_select;
  logic [7:0]        coef_address;
  logic [31:0]       coef_write_data;
  logic              coef_response;
  logic              coef_error;
  logic [31:0]       coef_read_data;
  logic              limits_request;
  logic              limits_write;
  logic [7:0]        limits_address;
  logic [31:0]       limits_write_data;
  logic              limits_response;
  logic [31:0]       limits_read_data;
  logic              results_request;
  logic [6:0]        results_address;
  logic              results_response;
  logic [63:0]       results_read_data;
  logic              sequencer_access;
  logic              coefficient_access;

  logic              capture_request;
  logic              capture_accept;
  logic              capture_arm;
  logic              capture_pair;
  logic              capture_busy;
  logic              capture_window;
  logic              frame_start;
  logic [3:0]        capture_done;
  logic [3:0]        capture_fault;
  logic [3:0]        start_written;
  logic [3:0]        capture_fault_sticky;
  logic [3:0][15:0]  drop_count;
  logic [3:0]        lane_write;
  logic [3:0][8:0]   lane_write_index;
  logic [3:0][31:0]  lane_write_data;
  logic [3:0]        write_clock_enable;
  logic [3:0]        read_clock_enable;
  logic [3:0][15:0]  cap_i;
  logic [3:0][15:0]  cap_q;

  logic              fft_busy;
  logic              fft_done;
  logic [15:0]       fft_cycles;
  logic              analysis_start;
  logic              analysis_pair;
  logic [8:0]        analysis_tone_bin;
  logic [7:0]        analysis_phase_code;
  logic [7:0]        analysis_band;
  lane_control_t     lane_control;
  logic [3:0][4:0]   lane_exponent;
  logic              lane_clock_enable;
  logic              fft_clock_enable;
  logic [3:0]        lane_gclk;

  logic              analysis_read;
  logic [1:0]        analysis_read_lane;
  logic              analysis_read_pair;
  logic [8:0]        analysis_read_index;
  logic [3:0][31:0]  analysis_lane_data;
  logic              analysis_busy;
  logic              analysis_done;
  logic [3:0][31:0]  tone_power;
  logic [3:0][15:0]  tone_phase;
  logic [3:0][31:0]  spur_power;
  logic [3:0][8:0]   spur_bin;
  logic [3:0][40:0]  noise_sum;
  logic [8:0]        result_tone_bin;
  logic [15:0]       result_expected_phase;
  logic [3:0][4:0]   result_exponent;
  logic              analysis_clock_enable;

  logic              step_load;
  logic [31:0]       step_word;
  logic              trim_load;
  logic [7:0]        trim_address;
  logic [15:0]       trim_value;
  logic [8:0]        step_tone_bin;
  logic [7:0]        step_phase_code;
  logic              datapath_clock_enable;

  // CORE CLOCK MUX AND SCAN MUXES

  clock_control clocks (
    .clk_fast     (clk_fast),
    .clk_safe     (clk_safe),
    .scan_clk     (scan_clk),
    .clk_cap      (clk_cap),
    .pclk         (pclk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .mon_req      (mon_req),
    .monitor_mode (monitor_mode),
    .clk_core     (clk_core),
    .cap_clock    (cap_clock),
    .apb_clock    (apb_clock),
    .mon_ack      (mon_ack),
    .safe_enabled (safe_enabled),
    .safe_mask_open (safe_mask_open),
    .fast_lost    (fast_lost),
    .safe_lost    (safe_lost)
  );

  // RESET SYNCHRONIZERS

  reset_sync core_reset_sync (
    .clk     (clk_core),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync cap_reset_sync (
    .clk     (cap_clock),
    .reset_n (cap_rst_n),
    .reset   (cap_reset)
  );

  reset_sync core_reset_cap_sync (
    .clk     (cap_clock),
    .reset_n (rst_n),
    .reset   (core_reset_cap)
  );

  reset_sync cap_reset_core_sync (
    .clk     (clk_core),
    .reset_n (cap_rst_n),
    .reset   (cap_reset_core)
  );

  reset_sync apb_reset_sync (
    .clk     (apb_clock),
    .reset_n (apb_presetn),
    .reset   (apb_reset)
  );

  reset_sync core_reset_apb_sync (
    .clk     (apb_clock),
    .reset_n (rst_n),
    .reset   (core_reset_apb)
  );

  reset_sync apb_reset_core_sync (
    .clk     (clk_core),
    .reset_n (apb_presetn),
    .reset   (apb_reset_core)
  );

  assign fifo_write_reset = cap_reset || core_reset_cap;

  // ROOT CLOCK GATES

  // Each enable is ORed with the resets of its domain, so a synchronous
  // reset reaches the flops behind a closed gate, and with the one-cycle
  // requests that the unit behind it must see.
  clock_gate lane0_clock_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_lane0)
  );

  clock_gate lane1_clock_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_lane1)
  );

  clock_gate lane2_clock_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_lane2)
  );

  clock_gate lane3_clock_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_lane3)
  );

  clock_gate fft_clock_gate (
    .clk         (clk_core),
    .enable      (fft_clock_enable || coefficient_access || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_fft)
  );

  clock_gate analysis_clock_gate (
    .clk         (clk_core),
    .enable      (analysis_clock_enable || analysis_start || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_analysis)
  );

  clock_gate sequencer_clock_gate (
    .clk         (clk_core),
    .enable      (datapath_clock_enable || sequencer_access || core_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_seq)
  );

  clock_gate fifo_read_clock_gate (
    .clk         (clk_core),
    .enable      ((|read_clock_enable) || capture_arm || fault_clear || core_reset || cap_reset_core),
    .test_enable (scan_en),
    .gated_clk   (gclk_fifo_read)
  );

  clock_gate fifo_write_clock_gate (
    .clk         (cap_clock),
    .enable      ((|write_clock_enable) || cap_reset || core_reset_cap),
    .test_enable (scan_en),
    .gated_clk   (gclk_fifo_write)
  );

  assign lane_gclk = {gclk_lane3, gclk_lane2, gclk_lane1, gclk_lane0};

  // CAPTURE

  assign cap_i = {cap_i3, cap_i2, cap_i1, cap_i0};
  assign cap_q = {cap_q3, cap_q2, cap_q1, cap_q0};

  frame_counter frame (
    .cap_clk        (cap_clock),
    .cap_reset      (cap_reset),
    .core_reset_cap (core_reset_cap),
    .core_clk       (clk_core),
    .core_reset     (core_reset),
    .arm            (capture_arm),
    .capture_done   (&capture_done),
    .capture_busy   (capture_busy),
    .capture_window (capture_window),
    .frame_start    (frame_start)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : lane

    lane_status_t lane_status;

    capture capture_unit (
      .cap_clk            (gclk_fifo_write),
      .cap_free_clk       (cap_clock),
      .cap_reset          (fifo_write_reset),
      .capture_window     (capture_window),
      .frame_start        (frame_start),
      .start_written_any  (|start_written),
      .cap_valid          (cap_valid[channel]),
      .cap_i              (cap_i[channel]),
      .cap_q              (cap_q[channel]),
      .core_clk           (gclk_fifo_read),
      .core_free_clk      (clk_core),
      .core_reset         (core_reset),
      .cap_reset_core     (cap_reset_core),
      .arm                (capture_arm),
      .fault_clear        (fault_clear),
      .done               (capture_done[channel]),
      .fault              (capture_fault[channel]),
      .fault_sticky       (capture_fault_sticky[channel]),
      .drop_count         (drop_count[channel]),
      .write_enable       (lane_write[channel]),
      .write_index        (lane_write_index[channel]),
      .write_data         (lane_write_data[channel]),
      .start_written      (start_written[channel]),
      .write_clock_enable (write_clock_enable[channel]),
      .read_clock_enable  (read_clock_enable[channel])
    );

    fft_lane fft_unit (
      .clk            (lane_gclk[channel]),
      .reset          (core_reset),
      .capture_write  (lane_write[channel]),
      .capture_pair   (capture_pair),
      .capture_index  (lane_write_index[channel]),
      .capture_data   (lane_write_data[channel]),
      .analysis_read  (analysis_read && analysis_read_lane == 2'(channel)),
      .analysis_pair  (analysis_read_pair),
      .analysis_index (analysis_read_index),
      .analysis_data  (analysis_lane_data[channel]),
      .lane_control   (lane_control),
      .lane_status    (lane_status)
    );

    assign lane_exponent[channel] = lane_status.exponent;

  end

  // FFT CONTROL

  fft_control #(
    .BUTTERFLY_UNITS (4)
  ) fft (
    .clk                 (gclk_fft),
    .reset               (core_reset),
    .capture_request     (capture_request),
    .capture_accept      (capture_accept),
    .capture_arm         (capture_arm),
    .capture_pair        (capture_pair),
    .capture_done        (&capture_done),
    .step_tone_bin       (step_tone_bin),
    .step_phase_code     (step_phase_code),
    .step_band           (band),
    .fft_busy            (fft_busy),
    .fft_done            (fft_done),
    .fft_cycles          (fft_cycles),
    .analysis_start      (analysis_start),
    .analysis_pair       (analysis_pair),
    .analysis_tone_bin   (analysis_tone_bin),
    .analysis_phase_code (analysis_phase_code),
    .analysis_band       (analysis_band),
    .analysis_busy       (analysis_busy),
    .lane_control        (lane_control),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_select         (coef_select),
    .coef_address        (coef_address),
    .coef_write_data     (coef_write_data),
    .coef_response       (coef_response),
    .coef_error          (coef_error),
    .coef_read_data      (coef_read_data),
    .lane_clock_enable   (lane_clock_enable),
    .fft_clock_enable    (fft_clock_enable)
  );

  // ANALYSIS

  analysis analysis_unit (
    .clk                   (gclk_analysis),
    .reset                 (core_reset),
    .start                 (analysis_start),
    .pair                  (analysis_pair),
    .tone_bin              (analysis_tone_bin),
    .band                  (analysis_band),
    .phase_code            (analysis_phase_code),
    .exponent              (lane_exponent),
    .read_enable           (analysis_read),
    .read_lane             (analysis_read_lane),
    .read_pair             (analysis_read_pair),
    .read_index            (analysis_read_index),
    .lane_data             (analysis_lane_data),
    .busy                  (analysis_busy),
    .done                  (analysis_done),
    .tone_power            (tone_power),
    .tone_phase            (tone_phase),
    .spur_power            (spur_power),
    .spur_bin              (spur_bin),
    .noise_sum             (noise_sum),
    .result_tone_bin       (result_tone_bin),
    .result_expected_phase (result_expected_phase),
    .result_exponent       (result_exponent),
    .clock_enable          (analysis_clock_enable)
  );

  // SEQUENCER AND STEPPER

  sequencer sequencer_unit (
    .clk                   (clk_core),
    .clk_datapath          (gclk_seq),
    .reset                 (core_reset),
    .run                   (run),
    .halt                  (halt),
    .entry                 (entry),
    .start_set             (start_set),
    .alarm_clear           (alarm_clear),
    .halted                (halted),
    .start_pending         (start_pending),
    .fail                  (fail),
    .alarm                 (alarm),
    .micro_pc              (micro_pc),
    .capture_request       (capture_request),
    .capture_accept        (capture_accept),
    .capture_done          (&capture_done),
    .capture_fault         (|capture_fault),
    .fft_done              (fft_done),
    .analysis_done         (analysis_done),
    .tone_power            (tone_power),
    .tone_phase            (tone_phase),
    .spur_power            (spur_power),
    .spur_bin              (spur_bin),
    .noise_sum             (noise_sum),
    .exponent              (result_exponent),
    .result_tone_bin       (result_tone_bin),
    .result_expected_phase (result_expected_phase),
    .step_load             (step_load),
    .step_word             (step_word),
    .trim_load             (trim_load),
    .trim_address          (trim_address),
    .trim_value            (trim_value),
    .ucode_request         (ucode_request),
    .ucode_write           (ucode_write),
    .ucode_address         (ucode_address),
    .ucode_write_data      (ucode_write_data),
    .ucode_response        (ucode_response),
    .ucode_error           (ucode_error),
    .ucode_read_data       (ucode_read_data),
    .limits_request        (limits_request),
    .limits_write          (limits_write),
    .limits_address        (limits_address),
    .limits_write_data     (limits_write_data),
    .limits_response       (limits_response),
    .limits_read_data      (limits_read_data),
    .results_request       (results_request),
    .results_address       (results_address),
    .results_response      (results_response),
    .results_read_data     (results_read_data),
    .datapath_clock_enable (datapath_clock_enable)
  );

  // The stepper runs on the ungated core clock, so that its strobes always
  // return low after their single cycle.
  stepper stepper_unit (
    .clk           (clk_core),
    .reset         (core_reset),
    .step_load     (step_load),
    .step_word     (step_word),
    .trim_load     (trim_load),
    .trim_address  (trim_address),
    .trim_value    (trim_value),
    .rf_nco_freq   (rf_nco_freq),
    .rf_phase_code (rf_phase_code),
    .rf_update     (rf_update),
    .rf_trim_addr  (rf_trim_addr),
    .rf_trim_data  (rf_trim_data),
    .rf_trim_we    (rf_trim_we),
    .tone_bin      (step_tone_bin),
    .phase_code    (step_phase_code)
  );

  // APB

  apb_regs apb (
    .pclk           (apb_clock),
    .apb_reset      (apb_reset),
    .core_reset_apb (core_reset_apb),
    .apb_presetn    (apb_presetn),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (clk_core),
    .core_reset     (core_reset),
    .apb_reset_core (apb_reset_core),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_response   (bus_response),
    .bus_read_data  (bus_read_data),
    .bus_error      (bus_error)
  );

  register_file registers (
    .clk                (clk_core),
    .reset              (core_reset),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_response       (bus_response),
    .bus_read_data      (bus_read_data),
    .bus_error          (bus_error),
    .run                (run),
    .halt               (halt),
    .start_set          (start_set),
    .alarm_clear        (alarm_clear),
    .fault_clear        (fault_clear),
    .monitor_mode       (monitor_mode),
    .entry              (entry),
    .band               (band),
    .halted             (halted),
    .start_pending      (start_pending),
    .alarm              (alarm),
    .fail               (fail),
    .micro_pc           (micro_pc),
    .safe_enabled       (safe_enabled),
    .safe_mask_open     (safe_mask_open),
    .fast_lost          (fast_lost),
    .safe_lost          (safe_lost),
    .capture_busy       (capture_busy),
    .fft_busy           (fft_busy),
    .analysis_busy      (analysis_busy),
    .capture_fault      (|capture_fault_sticky),
    .fft_cycles         (fft_cycles),
    .drop_count         (drop_count),
    .exponent           (lane_exponent),
    .analysis_done      (analysis_done),
    .ucode_request      (ucode_request),
    .ucode_write        (ucode_write),
    .ucode_address      (ucode_address),
    .ucode_write_data   (ucode_write_data),
    .ucode_response     (ucode_response),
    .ucode_error        (ucode_error),
    .ucode_read_data    (ucode_read_data),
    .coef_request       (coef_request),
    .coef_write         (coef_write),
    .coef_select        (coef_select),
    .coef_address       (coef_address),
    .coef_write_data    (coef_write_data),
    .coef_response      (coef_response),
    .coef_error         (coef_error),
    .coef_read_data     (coef_read_data),
    .limits_request     (limits_request),
    .limits_write       (limits_write),
    .limits_address     (limits_address),
    .limits_write_data  (limits_write_data),
    .limits_response    (limits_response),
    .limits_read_data   (limits_read_data),
    .results_request    (results_request),
    .results_address    (results_address),
    .results_response   (results_response),
    .results_read_data  (results_read_data),
    .sequencer_access   (sequencer_access),
    .coefficient_access (coefficient_access)
  );

  // SCAN

  // The chains are stitched after synthesis. Until then the outputs stay low
  // and the chain inputs go nowhere.
  logic unused_inputs;

  assign scan_out = 8'd0;
  assign unused_inputs = ^{scan_in, apb_paddr[1:0]};

endmodule
