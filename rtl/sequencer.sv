// Microprogrammed sequencer: control automaton, compare datapath, RAM arbiters and the three sequencer RAMs.
module sequencer (
  input  logic             clk,
  input  logic             clk_datapath,
  input  logic             reset,
  input  logic             run,
  input  logic             halt,
  input  logic [7:0]       entry,
  input  logic             start_set,
  input  logic             alarm_clear,
  output logic             halted,
  output logic             start_pending,
  output logic             fail,
  output logic             alarm,
  output logic [7:0]       micro_pc,
  output logic             capture_request,
  input  logic             capture_accept,
  input  logic             capture_done,
  input  logic             capture_fault,
  input  logic             fft_done,
  input  logic             analysis_done,
  input  logic [3:0][31:0] tone_power,
  input  logic [3:0][15:0] tone_phase,
  input  logic [3:0][31:0] spur_power,
  input  logic [3:0][8:0]  spur_bin,
  input  logic [3:0][40:0] noise_sum,
  input  logic [3:0][4:0]  exponent,
  input  logic [8:0]       result_tone_bin,
  input  logic [15:0]      result_expected_phase,
  output logic             step_load,
  output logic [31:0]      step_word,
  output logic             trim_load,
  output logic [7:0]       trim_address,
  output logic [15:0]      trim_value,
  input  logic             ucode_request,
  input  logic             ucode_write,
  input  logic [7:0]       ucode_address,
  input  logic [63:0]      ucode_write_data,
  output logic             ucode_response,
  output logic             ucode_error,
  output logic [63:0]      ucode_read_data,
  input  logic             limits_request,
  input  logic             limits_write,
  input  logic [7:0]       limits_address,
  input  logic [31:0]      limits_write_data,
  output logic             limits_response,
  output logic [31:0]      limits_read_data,
  input  logic             results_request,
  input  logic [6:0]       results_address,
  output logic             results_response,
  output logic [63:0]      results_read_data,
  output logic             datapath_clock_enable
);

  logic [63:12] operation_word;
  logic        loop_zero;
  logic        load_operand;
  logic        execute;
  logic        control_clock_enable;

  logic        ucode_chip_enable;
  logic        ucode_write_enable;
  logic [7:0]  ucode_ram_address;

  logic        limits_sequencer_request;
  logic        limits_sequencer_grant;
  logic        limits_bus_grant;
  logic        limits_bus_pending;
  logic        limits_chip_enable;
  logic        limits_write_enable;
  logic [7:0]  limits_ram_address;
  logic [31:0] limits_ram_write_data;

  logic        results_sequencer_request;
  logic        results_sequencer_write;
  logic        results_sequencer_grant;
  logic        results_bus_grant;
  logic        results_bus_pending;
  logic        results_chip_enable;
  logic        results_write_enable;
  logic [6:0]  results_ram_address;
  logic [63:0] results_ram_write_data;

  // CONTROL AUTOMATON

  sequencer_control control (
    .clk                 (clk),
    .reset               (reset),
    .run                 (run),
    .halt                (halt),
    .entry               (entry),
    .start_set           (start_set),
    .alarm_clear         (alarm_clear),
    .halted              (halted),
    .start_pending       (start_pending),
    .alarm               (alarm),
    .micro_pc            (micro_pc),
    .capture_request     (capture_request),
    .capture_accept      (capture_accept),
    .capture_done        (capture_done),
    .capture_fault       (capture_fault),
    .fft_done            (fft_done),
    .analysis_done       (analysis_done),
    .fail                (fail),
    .loop_zero           (loop_zero),
    .ucode_request       (ucode_request),
    .ucode_write         (ucode_write),
    .ucode_address       (ucode_address),
    .ucode_response      (ucode_response),
    .ucode_error         (ucode_error),
    .ucode_chip_enable   (ucode_chip_enable),
    .ucode_write_enable  (ucode_write_enable),
    .ucode_ram_address   (ucode_ram_address),
    .ucode_ram_read_data (ucode_read_data),
    .operation_word      (operation_word),
    .limits_request      (limits_sequencer_request),
    .results_request     (results_sequencer_request),
    .results_write       (results_sequencer_write),
    .limits_grant        (limits_sequencer_grant),
    .results_grant       (results_sequencer_grant),
    .load_operand        (load_operand),
    .execute             (execute),
    .step_load           (step_load),
    .trim_load           (trim_load),
    .clock_enable        (control_clock_enable)
  );

  assign trim_address = operation_word[44:37];

  // DATAPATH

  sequencer_datapath datapath (
    .clk                     (clk_datapath),
    .reset                   (reset),
    .microword               (operation_word),
    .load_operand            (load_operand),
    .execute                 (execute),
    .tone_power              (tone_power),
    .tone_phase              (tone_phase),
    .spur_power              (spur_power),
    .spur_bin                (spur_bin),
    .noise_sum               (noise_sum),
    .exponent                (exponent),
    .result_tone_bin         (result_tone_bin),
    .result_expected_phase   (result_expected_phase),
    .limits_bus_request      (limits_request),
    .limits_bus_write        (limits_write),
    .limits_bus_address      (limits_address),
    .limits_bus_write_data   (limits_write_data),
    .results_bus_request     (results_request),
    .results_bus_address     (results_address),
    .limits_bus_grant        (limits_bus_grant),
    .limits_sequencer_grant  (limits_sequencer_grant),
    .results_bus_grant       (results_bus_grant),
    .results_sequencer_grant (results_sequencer_grant),
    .results_sequencer_write (results_sequencer_write),
    .limits_chip_enable      (limits_chip_enable),
    .limits_write_enable     (limits_write_enable),
    .limits_ram_address      (limits_ram_address),
    .limits_ram_write_data   (limits_ram_write_data),
    .limits_ram_read_data    (limits_read_data),
    .results_chip_enable     (results_chip_enable),
    .results_write_enable    (results_write_enable),
    .results_ram_address     (results_ram_address),
    .results_ram_write_data  (results_ram_write_data),
    .results_ram_read_data   (results_read_data),
    .fail                    (fail),
    .loop_zero               (loop_zero),
    .step_word               (step_word),
    .trim_value              (trim_value)
  );

  // ARBITERS

  sequencer_arbiter limits_arbiter (
    .clk               (clk),
    .reset             (reset),
    .bus_request       (limits_request),
    .sequencer_request (limits_sequencer_request),
    .bus_grant         (limits_bus_grant),
    .sequencer_grant   (limits_sequencer_grant),
    .bus_pending       (limits_bus_pending),
    .bus_response      (limits_response)
  );

  sequencer_arbiter results_arbiter (
    .clk               (clk),
    .reset             (reset),
    .bus_request       (results_request),
    .sequencer_request (results_sequencer_request),
    .bus_grant         (results_bus_grant),
    .sequencer_grant   (results_sequencer_grant),
    .bus_pending       (results_bus_pending),
    .bus_response      (results_response)
  );

  // RAMS

  sram_256x64 microprogram_ram (
    .clk          (clk_datapath),
    .chip_enable  (ucode_chip_enable),
    .write_enable (ucode_write_enable),
    .address      (ucode_ram_address),
    .write_data   (ucode_write_data),
    .read_data    (ucode_read_data)
  );

  sram_256x32 limits_ram (
    .clk          (clk_datapath),
    .chip_enable  (limits_chip_enable),
    .write_enable (limits_write_enable),
    .address      (limits_ram_address),
    .write_data   (limits_ram_write_data),
    .read_data    (limits_read_data)
  );

  sram_128x64 results_ram (
    .clk          (clk_datapath),
    .chip_enable  (results_chip_enable),
    .write_enable (results_write_enable),
    .address      (results_ram_address),
    .write_data   (results_ram_write_data),
    .read_data    (results_read_data)
  );

  // A bus request opens the gate in its own cycle so that the hold
  // registers load, and the pending flags keep it open until the grant.
  assign datapath_clock_enable = control_clock_enable
                              || ucode_request
                              || limits_request
                              || results_request
                              || limits_bus_pending
                              || results_bus_pending;

endmodule
