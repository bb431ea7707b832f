`timescale 1ns/1ps

// WHITE-BOX PROBE COUNTS
// Filled only where tb/gusli_cal_probes.sv is compiled in, whose binds place probes inside the
// design. This bench itself works from the ports alone.
package bench_probes;
  bit    bound = 1'b0;                  // probes placed
  bit    gate_counting = 1'b0;
  int    gate_edges [string];           // gated clock rises while counting, by cell instance
endpackage

module gusli_cal_tb;

  // REGISTER MAP
  localparam logic [11:0] AddrCtrl       = 12'h000;
  localparam logic [11:0] AddrStatus     = 12'h004;
  localparam logic [11:0] AddrFftCycles  = 12'h008;
  localparam logic [11:0] AddrDropCount  = 12'h00C;
  localparam logic [11:0] AddrExponent   = 12'h010;
  localparam logic [11:0] AddrStepCount  = 12'h014;
  localparam logic [11:0] AddrRamAddr    = 12'h020;
  localparam logic [11:0] AddrRamDataLo  = 12'h024;
  localparam logic [11:0] AddrRamDataHi  = 12'h028;
  localparam logic [11:0] AddrLimits     = 12'h800;
  localparam logic [11:0] AddrResults    = 12'hC00;

  localparam int CtrlRun      = 0;
  localparam int CtrlHalt     = 1;
  localparam int CtrlMon      = 2;
  localparam int CtrlStart    = 3;
  localparam int CtrlAlarmClr = 4;
  localparam int CtrlFaultClr = 5;

  localparam int StatusHalted   = 0;
  localparam int StatusOnSafe   = 1;
  localparam int StatusFastLost = 2;
  localparam int StatusSafeLost = 3;
  localparam int StatusCapture  = 4;
  localparam int StatusFft      = 5;
  localparam int StatusAnalysis = 6;
  localparam int StatusAlarm    = 7;
  localparam int StatusFault    = 8;
  localparam int StatusFail     = 9;
  localparam int StatusStart    = 10;

  localparam int RamMicroprogram = 0;
  localparam int RamTwiddle      = 1;
  localparam int RamWindow       = 2;

  // MICROWORD FIELDS
  localparam int OpNop     = 0;
  localparam int OpHalt    = 1;
  localparam int OpStep    = 2;
  localparam int OpCapture = 3;
  localparam int OpLoad    = 4;
  localparam int OpSub     = 5;
  localparam int OpShl     = 7;
  localparam int OpCmpgt   = 8;
  localparam int OpCmplt   = 9;
  localparam int OpStore   = 10;
  localparam int OpTrim    = 11;
  localparam int OpAlarm   = 12;
  localparam int OpSet     = 13;
  localparam int OpDec     = 14;

  localparam int CondNone     = 0;
  localparam int CondStart    = 1;
  localparam int CondCapture  = 2;
  localparam int CondFft      = 4;
  localparam int CondAnalysis = 5;
  localparam int CondLoopZero = 7;
  localparam int CondAlways   = 9;

  localparam int SrcLimits  = 8;
  localparam int SrcImm     = 9;
  localparam int SrcResults = 10;

  // MINIMUM RESET LENGTHS
  localparam int CoreResetPs    = 40000;  // 16 cycles of clk_safe
  localparam int CaptureResetCycles = 8;  // cycles of clk_cap
  localparam int ApbResetCycles = 8;      // cycles of pclk

  // CLOCKS AND PORTS
  logic        clk_fast;
  logic        clk_safe;
  logic        clk_cap;
  logic        pclk;
  logic        scan_clk;
  logic        fast_run = 1'b1;
  logic        fast_stop_level = 1'b0;
  logic        safe_run = 1'b1;
  logic        safe_stop_level = 1'b0;
  int          fast_high_ps = 0;
  int          fast_low_ps = 0;
  int          fast_start_ps = 0;
  int          safe_start_ps = 0;
  int          cap_start_ps = 0;
  int          pclk_start_ps = 0;

  logic        rst_n = 1'b0;
  logic        cap_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        mon_req = 1'b0;
  logic        mon_ack;
  logic [3:0]  cap_valid;
  logic [15:0] cap_i0, cap_q0, cap_i1, cap_q1, cap_i2, cap_q2, cap_i3, cap_q3;
  logic [23:0] rf_nco_freq;
  logic [7:0]  rf_phase_code;
  logic        rf_update;
  logic [7:0]  rf_trim_addr;
  logic [15:0] rf_trim_data;
  logic        rf_trim_we;
  logic        alarm;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        outputs_armed = 1'b0;
  logic        outputs_in_reset = 1'b1;
  logic        sequencer_quiet = 1'b0;
  logic [3:0]  valid_drop = '0;
  logic [3:0]  valid_hold = '0;
  int          fast_period_ps = 1111;
  int          rf_step;
  int          rf_update_count;
  int          trim_count;
  int          monitor_faults;
  int          frame_count;

  clock_source u_clk_fast (
    .run(fast_run), .stop_level(fast_stop_level), .high_ps(fast_high_ps), .low_ps(fast_low_ps),
    .start_ps(fast_start_ps), .clk(clk_fast));
  clock_source u_clk_safe (
    .run(safe_run), .stop_level(safe_stop_level), .high_ps(1250), .low_ps(1250),
    .start_ps(safe_start_ps), .clk(clk_safe));
  clock_source u_clk_cap (
    .run(1'b1), .stop_level(1'b0), .high_ps(3125), .low_ps(3125),
    .start_ps(cap_start_ps), .clk(clk_cap));
  clock_source u_pclk (
    .run(1'b1), .stop_level(1'b0), .high_ps(5000), .low_ps(5000),
    .start_ps(pclk_start_ps), .clk(pclk));
  assign scan_clk = 1'b0;

  apb_driver u_apb (
    .pclk(pclk), .presetn(apb_presetn), .paddr(apb_paddr), .psel(apb_psel),
    .penable(apb_penable), .pwrite(apb_pwrite), .pwdata(apb_pwdata), .prdata(apb_prdata),
    .pready(apb_pready), .pslverr(apb_pslverr));

  rf_loopback u_loopback (
    .clk_cap(clk_cap), .cap_rst_n(cap_rst_n), .step(rf_step), .valid_drop(valid_drop), .valid_hold(valid_hold),
    .cap_valid(cap_valid), .cap_i0(cap_i0), .cap_q0(cap_q0), .cap_i1(cap_i1), .cap_q1(cap_q1),
    .cap_i2(cap_i2), .cap_q2(cap_q2), .cap_i3(cap_i3), .cap_q3(cap_q3),
    .frame_count(frame_count));

  rf_monitor u_monitor (
    .clk_cap(clk_cap), .rf_nco_freq(rf_nco_freq), .rf_phase_code(rf_phase_code),
    .rf_update(rf_update), .rf_trim_addr(rf_trim_addr), .rf_trim_data(rf_trim_data),
    .rf_trim_we(rf_trim_we), .alarm(alarm), .armed(outputs_armed), .in_reset(outputs_in_reset),
    .quiet(sequencer_quiet), .on_safe(mon_ack), .clocks_steady(fast_run && safe_run),
    .fast_period_ps(fast_period_ps), .step(rf_step), .update_count(rf_update_count),
    .trim_count(trim_count), .fault_count(monitor_faults));

  gusli_cal dut (
    .clk_fast(clk_fast), .clk_safe(clk_safe), .rst_n(rst_n), .mon_req(mon_req),
    .mon_ack(mon_ack), .clk_cap(clk_cap), .cap_rst_n(cap_rst_n), .cap_valid(cap_valid),
    .cap_i0(cap_i0), .cap_i1(cap_i1), .cap_i2(cap_i2), .cap_i3(cap_i3),
    .cap_q0(cap_q0), .cap_q1(cap_q1), .cap_q2(cap_q2), .cap_q3(cap_q3),
    .rf_nco_freq(rf_nco_freq), .rf_phase_code(rf_phase_code), .rf_update(rf_update),
    .rf_trim_addr(rf_trim_addr), .rf_trim_data(rf_trim_data), .rf_trim_we(rf_trim_we),
    .alarm(alarm), .pclk(pclk), .apb_presetn(apb_presetn), .apb_paddr(apb_paddr),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out));

  // FAULT REPORTING
  int    fault_count = 0;
  string test_name;

  task automatic fail(input string message);
    fault_count++;
    $display("BENCH FAIL: %s at %0d ns", message, $time);
    $error("%s", message);
  endtask

  task automatic check_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endtask

  // CASE DATA
  string       case_directory;
  logic [31:0] params [0:15];
  logic [63:0] expected_results [0:127];
  logic [31:0] case_twiddle [0:255];
  logic [31:0] case_window [0:255];
  logic [63:0] case_microprogram [0:255];
  logic [31:0] case_limits [0:255];
  logic [63:0] case_fields [0:255];
  logic [31:0] case_fft_cycles [0:0];

  // RAM SHADOWS (what the bench has loaded)
  logic [31:0] twiddle_shadow [0:255];
  logic [31:0] window_shadow [0:255];
  logic [63:0] microprogram_shadow [0:255];
  logic [31:0] limits_shadow [0:255];
  bit          twiddle_known [0:255];
  bit          window_known [0:255];
  bit          microprogram_known [0:255];
  bit          limits_known [0:255];
  logic [9:0]  ram_address_shadow;

  task automatic load_case(input string name);
    case_directory = {"tests/cases/", name};
    for (int index = 0; index < 256; index++) begin
      case_microprogram[index] = '0;
      case_limits[index] = '0;
      case_fields[index] = '0;
    end
    for (int index = 0; index < 128; index++)
      expected_results[index] = '0;
    $readmemh({case_directory, "/params.hex"}, params);
    $readmemh({case_directory, "/twiddle.hex"}, case_twiddle);
    $readmemh({case_directory, "/window.hex"}, case_window);
    $readmemh({case_directory, "/ucode.hex"}, case_microprogram);
    $readmemh({case_directory, "/limits.hex"}, case_limits);
    $readmemh({case_directory, "/results.hex"}, expected_results);
    $readmemh({case_directory, "/fields.hex"}, case_fields);
    $readmemh({case_directory, "/fft_cycles.hex"}, case_fft_cycles);
    if ($isunknown(params[0]) || params[0] < 1 || params[0] > 8 || params[4] > 128)
      fail($sformatf("case %s: params.hex unreadable", name));
    u_loopback.load(case_directory, int'(params[0]));
    u_monitor.load(case_directory, int'(params[0]), int'(params[3]));
    $display("case %s: %0d steps, %0d results, %0d trims, alarm %0d, window %0d", name,
             params[0], params[4], params[3], params[2], params[8]);
  endtask

  // APB ACCESS
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    u_apb.transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("APB write 0x%03h = 0x%08h answered PSLVERR", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("APB read 0x%03h answered PSLVERR", address));
    if ($isunknown(data))
      fail($sformatf("APB read 0x%03h returned unknown bits 0x%08h", address, data));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    u_apb.transfer(1'b1, address, data, unused, error);
    if (!error)
      fail($sformatf("APB write 0x%03h = 0x%08h not refused", address, data));
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    logic [31:0] unused;
    bit error;
    u_apb.transfer(1'b0, address, 32'h0, unused, error);
    if (!error)
      fail($sformatf("APB read 0x%03h not refused", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(AddrStatus, status);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
  endtask

  task automatic set_ram_address(input int ram, input int word);
    logic [9:0] value;
    value = {ram[1:0], word[7:0]};
    if (value !== ram_address_shadow) begin
      apb_write(AddrRamAddr, {22'h0, value});
      ram_address_shadow = value;
    end
  endtask

  // A low-half write of a microword only fills the holding half and reaches no RAM, so outside
  // HALT it may be refused or taken. Either way the word must not be written and RAM_ADDR must
  // not move. Returns the count it adds to STATUS.ERROR.
  task automatic low_half_write_outside_halt(input logic [31:0] data, output int counted);
    logic [31:0] unused;
    bit error;
    u_apb.transfer(1'b1, AddrRamDataLo, data, unused, error);
    counted = error ? 1 : 0;
    if (!error)
      $display("note: microprogram low-half write outside HALT taken without PSLVERR");
  endtask

  // RAM LOADING
  task automatic write_coefficient(input int ram, input int word, input logic [31:0] value);
    set_ram_address(ram, word);
    apb_write(AddrRamDataLo, value);
    ram_address_shadow[7:0] = ram_address_shadow[7:0] + 8'd1;
    if (ram == RamTwiddle) begin
      twiddle_shadow[word] = value;
      twiddle_known[word] = 1'b1;
    end
    else begin
      window_shadow[word] = value;
      window_known[word] = 1'b1;
    end
  endtask

  task automatic write_microword(input int word, input logic [63:0] value);
    set_ram_address(RamMicroprogram, word);
    apb_write(AddrRamDataLo, value[31:0]);
    apb_write(AddrRamDataHi, value[63:32]);
    ram_address_shadow[7:0] = ram_address_shadow[7:0] + 8'd1;
    microprogram_shadow[word] = value;
    microprogram_known[word] = 1'b1;
  endtask

  task automatic write_limit(input int word, input logic [31:0] value);
    apb_write(AddrLimits + 12'(word * 4), value);
    limits_shadow[word] = value;
    limits_known[word] = 1'b1;
  endtask

  task automatic load_coefficients();
    for (int word = 0; word < 256; word++)
      if (!twiddle_known[word] || twiddle_shadow[word] !== case_twiddle[word])
        write_coefficient(RamTwiddle, word, case_twiddle[word]);
    for (int word = 0; word < 256; word++)
      if (!window_known[word] || window_shadow[word] !== case_window[word])
        write_coefficient(RamWindow, word, case_window[word]);
  endtask

  task automatic load_program_and_limits();
    int last;
    last = 0;
    for (int word = 0; word < 256; word++)
      if (case_microprogram[word] != 0)
        last = word;
    for (int word = 0; word <= last; word++)
      if (!microprogram_known[word] || microprogram_shadow[word] !== case_microprogram[word])
        write_microword(word, case_microprogram[word]);

    // Limits are loaded in blocks of 16 words around every word in use.
    for (int block = 0; block < 256; block += 16) begin
      bit used;
      used = (block == 0);
      for (int word = block; word < block + 16; word++)
        if (case_limits[word] != 0)
          used = 1'b1;
      if (used)
        for (int word = block; word < block + 16; word++)
          if (!limits_known[word] || limits_shadow[word] !== case_limits[word])
            write_limit(word, case_limits[word]);
    end
  endtask

  task automatic load_case_rams();
    realtime started;
    started = $realtime;
    load_coefficients();
    load_program_and_limits();
    $display("RAMs loaded in %0d ns", int'($realtime - started));
  endtask

  task automatic read_coefficient(input int ram, input int word, output logic [31:0] value);
    set_ram_address(ram, word);
    apb_read(AddrRamDataLo, value);
    ram_address_shadow[7:0] = ram_address_shadow[7:0] + 8'd1;
  endtask

  task automatic read_microword(input int word, output logic [63:0] value);
    set_ram_address(RamMicroprogram, word);
    apb_read(AddrRamDataLo, value[31:0]);
    ram_address_shadow[7:0] = ram_address_shadow[7:0] + 8'd1;
    apb_read(AddrRamDataHi, value[63:32]);
  endtask

  task automatic read_result(input int word, output logic [63:0] value);
    apb_read(AddrResults + 12'(word * 8), value[31:0]);
    apb_read(AddrResults + 12'(word * 8 + 4), value[63:32]);
  endtask

  // Contents that the bench has loaded must read back unchanged.
  task automatic verify_loaded_rams(input bit coefficients_in_full);
    logic [31:0] word32;
    logic [63:0] word64;
    int checked;
    checked = 0;
    for (int word = 0; word < 256; word++)
      if (limits_known[word]) begin
        apb_read(AddrLimits + 12'(word * 4), word32);
        check_equal($sformatf("limits word %0d", word), word32, limits_shadow[word]);
        checked++;
      end
    for (int word = 0; word < 256; word++)
      if (microprogram_known[word]) begin
        read_microword(word, word64);
        check_equal($sformatf("microprogram word %0d", word), word64, microprogram_shadow[word]);
        checked++;
      end
    for (int word = 0; word < 256; word++)
      if (twiddle_known[word] && (coefficients_in_full || word % 17 == 3)) begin
        read_coefficient(RamTwiddle, word, word32);
        check_equal($sformatf("twiddle word %0d", word), word32, twiddle_shadow[word]);
        checked++;
      end
    for (int word = 0; word < 256; word++)
      if (window_known[word] && (coefficients_in_full || word % 17 == 5)) begin
        read_coefficient(RamWindow, word, word32);
        check_equal($sformatf("window word %0d", word), word32, window_shadow[word]);
        checked++;
      end
    $display("%0d loaded RAM words read back", checked);
  endtask

  // RESETS
  task automatic core_reset(input int length_ps);
    outputs_in_reset = 1'b1;
    rst_n = 1'b0;
    #(length_ps / 1000.0);
    rst_n = 1'b1;
    ram_address_shadow = '0;
    fork
      begin
        #200;
        outputs_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic capture_reset(input int cycles);
    @(negedge clk_cap);
    cap_rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk_cap);
    cap_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #2.5;
    apb_presetn = 1'b0;
    repeat (cycles)
      @(posedge pclk);
    #2.5;
    apb_presetn = 1'b1;
  endtask

  task automatic wait_core_clock(input bit on_safe, input int limit_ns);
    realtime started;
    started = $realtime;
    while (mon_ack !== on_safe && $realtime - started < limit_ns)
      #10;
    if (mon_ack !== on_safe)
      fail($sformatf("mon_ack not %0d within %0d ns", on_safe, limit_ns));
  endtask

  // Every domain is reset together, and the core is left running on clk_fast.
  task automatic power_up(input bit expect_fast = 1'b1);
    rst_n = 1'b0;
    cap_rst_n = 1'b0;
    apb_presetn = 1'b0;
    outputs_in_reset = 1'b1;
    #200;
    outputs_armed = 1'b1;
    fork
      begin
        #($urandom_range(0, 3000) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        @(negedge clk_cap);
        cap_rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #2.5;
        apb_presetn = 1'b1;
      end
    join
    ram_address_shadow = '0;
    #200;
    outputs_in_reset = 1'b0;
    check_reset_state();
    if (expect_fast)
      wait_core_clock(1'b0, 2000);
  endtask

  task automatic check_reset_state();
    logic [31:0] value;
    if (rf_nco_freq !== '0 || rf_phase_code !== '0 || rf_trim_addr !== '0 || rf_trim_data !== '0)
      fail("RF words not 0 after reset");
    if (rf_update !== 1'b0 || rf_trim_we !== 1'b0 || alarm !== 1'b0)
      fail("strobe or alarm not low after reset");
    if (scan_out !== '0)
      fail("scan_out not low in functional mode");
    apb_read(AddrStatus, value);
    if (!value[StatusHalted])
      fail($sformatf("STATUS 0x%08h: not HALTED after reset", value));
    if (value[StatusAlarm] || value[StatusFault] || value[StatusFail] || value[StatusStart])
      fail($sformatf("STATUS 0x%08h: flags set after reset", value));
    expect_register(AddrCtrl, 32'h00FF_FF3F, 32'h0, "CTRL after reset");
    expect_register(AddrStepCount, 32'h0000_FFFF, 32'h0, "STEP_COUNT after reset");
    expect_register(AddrDropCount, 32'h0000_FFFF, 32'h0, "DROP_COUNT after reset");
    expect_register(AddrRamAddr, 32'h0000_03FF, 32'h0, "RAM_ADDR after reset");
    expect_register(AddrExponent, 32'h1F1F_1F1F, 32'h0, "EXPONENT after reset");
    expect_register(AddrFftCycles, 32'h0000_FFFF, 32'h0, "FFT_CYCLES after reset");
  endtask

  // PROGRAM RUN
  logic [31:0] ctrl_base;                 // ENTRY and BAND of the program in use

  task automatic start_program(input logic [31:0] ctrl_value);
    ctrl_base = ctrl_value & 32'h00FF_FF04;
    apb_write(AddrCtrl, ctrl_base);
    expect_register(AddrCtrl, 32'h00FF_FF37, ctrl_base, "CTRL before RUN");
    apb_write(AddrCtrl, ctrl_base | (32'h1 << CtrlRun));
  endtask

  task automatic set_mon(input bit mon);
    ctrl_base[CtrlMon] = mon;
    apb_write(AddrCtrl, ctrl_base);
  endtask

  task automatic pulse_ctrl(input int bit_index);
    apb_write(AddrCtrl, ctrl_base | (32'h1 << bit_index));
  endtask

  task automatic wait_halted(input int limit_ns);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      #500;
      read_status(status);
    end while (!status[StatusHalted] && $realtime - started < limit_ns);
    if (!status[StatusHalted])
      fail($sformatf("program not halted within %0d ns (STATUS 0x%08h)", limit_ns, status));
  endtask

  // The end wait is found from the outside: every analysis is done, nothing is busy and the
  // micro-PC stands still.
  task automatic wait_start_wait(input int limit_ns, output logic [7:0] wait_pc);
    logic [31:0] status;
    logic [31:0] steps;
    logic [7:0]  previous_pc;
    bit          found;
    realtime     started;
    started = $realtime;
    previous_pc = 8'hxx;
    found = 1'b0;
    while (!found && $realtime - started < limit_ns) begin
      #500;
      read_status(status);
      apb_read(AddrStepCount, steps);
      if (status[StatusHalted])
        break;
      found = (steps[15:0] == params[6][15:0]) && status[6:4] == 3'b000 &&
              status[23:16] === previous_pc;
      previous_pc = status[23:16];
    end
    wait_pc = previous_pc;
    if (!found)
      fail($sformatf("program not waiting for START within %0d ns (STATUS 0x%08h)", limit_ns,
                     status));
  endtask

  task automatic finish_program(input int limit_ns);
    logic [7:0] wait_pc;
    if (params[7] != 0) begin
      wait_start_wait(limit_ns, wait_pc);
      pulse_ctrl(CtrlStart);
    end
    wait_halted(limit_ns);
  endtask

  task automatic run_case_program(input int limit_ns, input bit watch = 1'b0);
    u_monitor.restart();
    if (watch)
      start_exponent_watch();
    start_program(params[1]);
    finish_program(limit_ns);
    if (watch)
      stop_exponent_watch(int'(params[6]));
  endtask

  // RESULT CHECKS
  task automatic check_results();
    logic [63:0] value;
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < int'(params[4]); word++) begin
      read_result(word, value);
      if (value !== expected_results[word]) begin
        mismatches++;
        fail($sformatf("result word %0d is 0x%016h, model 0x%016h", word, value,
                       expected_results[word]));
      end
    end
    if (mismatches == 0)
      $display("%0d result words equal the model", params[4]);
  endtask

  task automatic check_case_end(input bit check_steps = 1'b1);
    logic [31:0] status;
    logic [31:0] value;
    int last_step;
    check_results();
    read_status(status);
    check_equal("alarm port", alarm, params[2][0]);
    check_equal("STATUS.ALARM", status[StatusAlarm], params[2][0]);
    check_equal("STATUS.FAIL", status[StatusFail], params[5][0]);
    if (check_steps) begin
      apb_read(AddrStepCount, value);
      check_equal("STEP_COUNT", value[15:0], params[6][15:0]);
    end
    check_equal("trim writes", trim_count, params[3]);
    check_equal("rf_update steps", rf_update_count, params[0]);
    apb_read(AddrExponent, value);
    last_step = int'(params[0]) - 1;
    for (int channel = 0; channel < 4; channel++)
      check_equal($sformatf("EXPONENT of channel %0d", channel), value[channel*8 +: 5],
                  case_fields[(last_step * 4 + channel) * 8 + 5][4:0]);
    apb_read(AddrFftCycles, value);
    if (value[15:0] < 16'd2630 || value[15:0] > 16'd2650)
      fail($sformatf("FFT_CYCLES %0d outside the 2,630 to 2,650 cycles of the schedule",
                     value[15:0]));
    if (scan_out !== '0)
      fail("scan_out not low in functional mode");
  endtask

  // EXPONENT OF EVERY STEP
  // Each FFT that ends must leave the model's block exponent of its step in EXPONENT. The step
  // of an FFT is the RF step in force when its capture was armed.
  bit exponent_watch = 1'b0;
  bit exponent_watch_running = 1'b0;
  int exponent_ffts = 0;

  task automatic watch_exponents();
    logic [31:0] status;
    logic [31:0] value;
    int          capture_steps [$];
    int          step;
    bit          capture_before;
    bit          fft_before;
    exponent_watch_running = 1'b1;
    capture_before = 1'b0;
    fft_before = 1'b0;
    while (exponent_watch) begin
      read_status(status);
      if (fft_before && !status[StatusFft]) begin
        apb_read(AddrExponent, value);
        if (capture_steps.size() == 0) begin
          fail("FFT ended without an armed capture");
          step = 0;
        end
        else
          step = capture_steps.pop_front();
        for (int channel = 0; channel < 4; channel++)
          check_equal($sformatf("EXPONENT of channel %0d after the FFT of step %0d", channel, step),
                      value[channel*8 +: 5], case_fields[(step * 4 + channel) * 8 + 5][4:0]);
        exponent_ffts++;
      end
      if (!capture_before && status[StatusCapture])
        capture_steps.push_back(rf_step);
      capture_before = status[StatusCapture];
      fft_before = status[StatusFft];
      #150;
    end
    exponent_watch_running = 1'b0;
  endtask

  task automatic start_exponent_watch();
    exponent_ffts = 0;
    exponent_watch = 1'b1;
    fork
      watch_exponents();
    join_none
    wait (exponent_watch_running);
  endtask

  task automatic stop_exponent_watch(input int expected_ffts);
    exponent_watch = 1'b0;
    wait (!exponent_watch_running);
    check_equal("FFTs whose EXPONENT was checked", exponent_ffts, expected_ffts);
  endtask

  // CUSTOM MICROPROGRAMS
  function automatic logic [63:0] microword(input int op, input int condition, input int next,
                                            input int source = 0, input int shift = 0,
                                            input int address = 0, input int immediate = 0);
    logic [63:0] word;
    word = '0;
    word[7:0] = next[7:0];
    word[11:8] = condition[3:0];
    word[15:12] = op[3:0];
    word[21:18] = source[3:0];
    word[27:22] = shift[5:0];
    word[35:28] = address[7:0];
    word[63:37] = immediate[26:0];
    return word;
  endfunction

  task automatic wait_pc(input logic [7:0] pc, input int limit_ns);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      #200;
      read_status(status);
    end while (status[23:16] !== pc && $realtime - started < limit_ns);
    if (status[23:16] !== pc)
      fail($sformatf("micro-PC not at %0d within %0d ns (STATUS 0x%08h)", pc, limit_ns, status));
  endtask

  task automatic wait_status_bit(input int bit_index, input bit level, input int limit_ns);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do
      read_status(status);
    while (status[bit_index] !== level && $realtime - started < limit_ns);
    if (status[bit_index] !== level)
      fail($sformatf("STATUS bit %0d not %0d within %0d ns", bit_index, level, limit_ns));
  endtask

  // TESTS
  // CASE NAMES
  function automatic string case_name(input string default_name);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      return chosen;
    return default_name;
  endfunction

  // CAPTURE TIMING
  task automatic wait_frame(input int count);
    do
      @(posedge clk_cap);
    while (frame_count != count);
  endtask

  // The frame start after CAPTURE_BUSY is seen is the first one the armed capture can take.
  task automatic wait_mid_capture(input int limit_ns);
    wait_status_bit(StatusCapture, 1'b1, limit_ns);
    wait_frame(0);
    wait_frame(256);
  endtask

  task automatic stop_core_clocks(input bit level);
    fast_stop_level = level;
    safe_stop_level = level;
    fast_run = 1'b0;
    safe_run = 1'b0;
  endtask

  task automatic start_core_clocks();
    fast_run = 1'b1;
    safe_run = 1'b1;
  endtask

  // BUSY STRETCH MARKERS
  // The stretch runs from the second STEP to the last, where capture, FFT and analysis overlap.
  int busy_first_update = -1;
  int busy_last_update = 0;

  initial begin
    wait (busy_first_update >= 0);
    wait (rf_update_count > busy_first_update);
    $display("FIGURE busy_start_ns %0d", $time);
    if (busy_last_update > busy_first_update)
      wait (rf_update_count > busy_last_update);
    else
      #5000;
    $display("FIGURE busy_end_ns %0d", $time);
  end

  // IDLE CLOCK GATES
  // White-box check on the gate probes. Every root gate must stay closed in the idle window. The
  // window opens only after the wait has stood through two STATUS reads, long after the last
  // gate closed, so no edge is allowed at its start.
  localparam int IdleEdgesAllowed = 0;
  localparam string IdleClosedGates [9] = '{
    "lane0_clock_gate", "lane1_clock_gate", "lane2_clock_gate", "lane3_clock_gate",
    "fft_clock_gate", "analysis_clock_gate", "sequencer_clock_gate", "fifo_read_clock_gate",
    "fifo_write_clock_gate"};

  function automatic bit name_contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_idle_gates();
    int    probe_count [9];
    int    edges [9];
    string line;
    if (!bench_probes::bound) begin
      $display("note: no gate probes in this build, idle clock gates not checked");
      return;
    end

    line = "";
    foreach (IdleClosedGates[gate]) begin
      probe_count[gate] = 0;
      edges[gate] = 0;
      foreach (bench_probes::gate_edges[name])
        if (name_contains(name, IdleClosedGates[gate])) begin
          probe_count[gate]++;
          edges[gate] = bench_probes::gate_edges[name];
        end
      if (probe_count[gate] != 1)
        fail($sformatf("%0d gate probes match %s, expected 1", probe_count[gate],
                       IdleClosedGates[gate]));
      else if (edges[gate] > IdleEdgesAllowed)
        fail($sformatf("%s passed %0d edges in the idle window", IdleClosedGates[gate],
                       edges[gate]));
      line = {line, $sformatf(" %s %0d", IdleClosedGates[gate], edges[gate])};
    end
    $display("gated clock edges in the idle window:%s", line);
  endtask

  // FFT TIME
  // Two STEP words mark the FFT at rf_update, one after the sequencer finds capture done and one
  // after it finds FFT done. A waiting word looks at its condition once a microword, so each find
  // lags its event by 0 to 3 core cycles, and the strobes lie as many core cycles apart as the
  // FFT's start and done cycles or four more. The count includes both of them.
  localparam int FftCycleLimit = 2650;
  localparam int TimingEntry = 224;
  localparam int TimingLimits = 248;

  int core_cycle_count = 0;
  int update_cycles [$];

  always @(posedge clk_fast) core_cycle_count++;
  always @(posedge rf_update) update_cycles.push_back(core_cycle_count);

  // Words 1 to 6 clear condition flags left set by the program before, since events are kept
  // until found.
  task automatic measure_fft_time(output int cycles);
    logic [63:0] program_words [0:13];
    for (int word = 0; word < 3; word++)
      write_limit(TimingLimits + word, {8'(16 * word + 5), 9'(40 + 3 * word), 15'd0});
    program_words[0]  = microword(OpStep,    CondNone,     1, 0, 0, TimingLimits);
    program_words[1]  = microword(OpNop,     CondFft,      2);
    program_words[2]  = microword(OpNop,     CondNone,     3);
    program_words[3]  = microword(OpNop,     CondAnalysis, 4);
    program_words[4]  = microword(OpNop,     CondNone,     5);
    program_words[5]  = microword(OpNop,     CondCapture,  6);
    program_words[6]  = microword(OpNop,     CondNone,     7);
    program_words[7]  = microword(OpCapture, CondNone,     8);
    program_words[8]  = microword(OpNop,     CondCapture,  8);
    program_words[9]  = microword(OpStep,    CondNone,     10, 0, 0, TimingLimits + 1);
    program_words[10] = microword(OpNop,     CondFft,      10);
    program_words[11] = microword(OpStep,    CondNone,     12, 0, 0, TimingLimits + 2);
    program_words[12] = microword(OpNop,     CondAnalysis, 12);
    program_words[13] = microword(OpHalt,    CondNone,     0);
    for (int word = 0; word < 14; word++) begin
      program_words[word][7:0] = program_words[word][7:0] + 8'(TimingEntry);
      write_microword(TimingEntry + word, program_words[word]);
    end
    u_monitor.set_expected(3, 0);
    for (int word = 0; word < 3; word++)
      u_monitor.expected_update[word] = limits_shadow[TimingLimits + word];

    update_cycles.delete();
    start_program(32'(TimingEntry) << 8);
    wait_halted(60000);
    if (mon_ack !== 1'b0)
      fail("core left clk_fast during the FFT time run");
    if (update_cycles.size() != 3) begin
      fail($sformatf("%0d rf_update strobes in the FFT time run, expected 3", update_cycles.size()));
      cycles = 0;
    end
    else
      cycles = update_cycles[2] - update_cycles[1] + 1;
    if (cycles > FftCycleLimit)
      fail($sformatf("FFT took %0d core cycles from start to done, limit %0d", cycles,
                     FftCycleLimit));
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [63:0] earlier;
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0]  idle_pc;
    int          probe;
    int          fft_time;

    power_up();
    load_case(case_name("workload"));
    load_case_rams();

    // The low half of a result word is read before the run, so its holding register keeps the
    // old high half while the sequencer writes the word.
    probe = 0;
    for (int word = int'(params[4]) - 1; word >= 0; word--)
      if (expected_results[word][63:32] != 0)
        probe = word;
    read_result(probe, earlier);
    apb_read(AddrResults + 12'(probe * 8), data);

    u_monitor.restart();
    start_exponent_watch();
    start_program(params[1]);

    busy_last_update = int'(params[0]) - 1;
    busy_first_update = (params[0] >= 3) ? 1 : 0;

    if (params[7] != 0) begin
      wait_start_wait(300000, idle_pc);
      stop_exponent_watch(int'(params[6]));
      $display("FIGURE idle_start_ns %0d", $time);
      bench_probes::gate_counting = 1'b1;
      #21000;
      bench_probes::gate_counting = 1'b0;
      $display("FIGURE idle_end_ns %0d", $time);
      read_status(status);
      if (status[StatusHalted] || status[6:4] != 3'b000 || status[23:16] != idle_pc)
        fail($sformatf("sequencer left its wait during the idle stretch (STATUS 0x%08h)", status));
      check_idle_gates();
    end
    else begin
      wait_halted(300000);
      stop_exponent_watch(int'(params[6]));
    end

    apb_read(AddrFftCycles, data);
    $display("FIGURE fft_register_cycles %0d", data[15:0]);
    if (data[15:0] != case_fft_cycles[0][15:0])
      $display("note: FFT_CYCLES %0d, model %0d", data[15:0], case_fft_cycles[0][15:0]);

    apb_read(AddrResults + 12'(probe * 8 + 4), data);
    if (data !== earlier[63:32])
      fail($sformatf("result word %0d high half 0x%08h after a rewrite, holding register had 0x%08h",
                     probe, data, earlier[63:32]));
    if (earlier[63:32] == expected_results[probe][63:32])
      $display("note: result word %0d held its high half, holding register check inconclusive",
               probe);

    // Results and a window word are read and written while the sequencer waits.
    check_results();
    if (params[7] != 0) begin
      data = ~case_window[7];
      write_coefficient(RamWindow, 7, data);
      read_coefficient(RamWindow, 7, data);
      check_equal("window word 7 written while idle", data, 32'(~case_window[7]));
      write_coefficient(RamWindow, 7, case_window[7]);
      pulse_ctrl(CtrlStart);
      wait_halted(20000);
    end
    check_case_end();

    measure_fft_time(fft_time);
    $display("FIGURE fft_cycles %0d", fft_time);
  endtask

  // CLOCK SWITCH
  task automatic switch_check(input bit on_safe);
    logic [31:0] status;
    read_status(status);
    wait_core_clock(on_safe, 2000);
    read_status(status);
    check_equal("STATUS.ON_SAFE", status[StatusOnSafe], on_safe);
  endtask

  int mon_ack_rises = 0;
  int mon_ack_falls = 0;
  always @(posedge mon_ack) if (outputs_armed && !outputs_in_reset) mon_ack_rises++;
  always @(negedge mon_ack) if (outputs_armed && !outputs_in_reset) mon_ack_falls++;

  // CORE CLOCK SEEN AT THE RF OUTPUTS
  // mon_ack is high exactly while the core runs on clk_safe, so an RF output or alarm that moves
  // while mon_ack has stood high moves at a rising edge of clk_safe, and one that moves while it
  // has stood low moves at a rising edge of clk_fast. A change of mon_ack in the same step as
  // the output leaves that output unjudged.
  realtime safe_rise_time = -1.0;
  realtime fast_rise_time = -1.0;
  realtime mon_ack_time = 0.0;
  int      moves_on_safe = 0;
  int      moves_on_fast = 0;

  always @(posedge clk_safe) safe_rise_time = $realtime;
  always @(posedge clk_fast) fast_rise_time = $realtime;
  always @(posedge mon_ack or negedge mon_ack) mon_ack_time = $realtime;

  always @(rf_update or rf_nco_freq or rf_phase_code or rf_trim_we or rf_trim_addr or
           rf_trim_data or alarm) begin
    realtime moved;
    moved = $realtime;
    #0.001;
    if (outputs_armed && !outputs_in_reset && mon_ack_time < moved) begin
      if (mon_ack === 1'b1) begin
        moves_on_safe++;
        if (safe_rise_time != moved)
          fail($sformatf("RF output moved at %0.3f ns with mon_ack high since %0.3f ns, off a clk_safe edge",
                         moved, mon_ack_time));
      end
      else if (mon_ack === 1'b0) begin
        moves_on_fast++;
        if (fast_rise_time != moved)
          fail($sformatf("RF output moved at %0.3f ns with mon_ack low since %0.3f ns, off a clk_fast edge",
                         moved, mon_ack_time));
      end
    end
  end

  // CORE CLOCK STOP AT A SWITCH
  // A move on one clock after a move on the other spans the core clock stop of more than three
  // and at most four new-clock cycles, plus up to two core cycles of a microword without a move.
  localparam realtime SafePeriodNs = 2.5;
  bit      stop_armed = 1'b0;
  int      stop_last_clock = 0;         // 0 unknown, 1 clk_fast, 2 clk_safe
  realtime stop_last_move = 0.0;
  int      stops [1:2];                 // judged spans, by new clock
  realtime stop_least [1:2];
  realtime stop_most [1:2];

  always @(rf_update or rf_nco_freq or rf_phase_code or rf_trim_we or rf_trim_addr or
           rf_trim_data or alarm) begin
    realtime moved;
    realtime span;
    realtime new_period;
    realtime longest;
    bit      on_fast;
    bit      on_safe;
    int      clock;
    moved = $realtime;
    #0.001;
    if (stop_armed && moved != stop_last_move) begin
      on_fast = fast_rise_time == moved;
      on_safe = safe_rise_time == moved;
      clock = on_safe ? 2 : 1;
      if (!on_fast && !on_safe)
        fail($sformatf("RF output moved at %0.3f ns off every clk_fast and clk_safe edge", moved));
      if (on_fast == on_safe) begin
        stop_last_clock = 0;
      end
      else begin
        if (stop_last_clock == 3 - clock) begin
          span = moved - stop_last_move;
          new_period = on_safe ? SafePeriodNs : fast_period_ps / 1000.0;
          longest = 4.0 * new_period + 2.0 * SafePeriodNs + 0.01;
          if (span <= 3.0 * new_period || span > longest)
            fail($sformatf("core clock stopped %0.3f ns before the %s edge at %0.3f ns, expected over %0.3f ns, at most %0.3f ns",
                           span, on_safe ? "clk_safe" : "clk_fast", moved, 3.0 * new_period, longest));
          if (stops[clock] == 0 || span < stop_least[clock])
            stop_least[clock] = span;
          if (stops[clock] == 0 || span > stop_most[clock])
            stop_most[clock] = span;
          stops[clock]++;
        end
        stop_last_clock = clock;
      end
      stop_last_move = moved;
    end
  end

  // MON_ACK TIMING
  // mon_ack is a clk_safe flop, so it may change only just after a rising edge of clk_safe. The
  // 1 ns window holds the clk_safe insertion delay (350 ps at most), clock to output and the
  // output buffer of a netlist with delays, and it closes before the falling edge 1.25 ns after
  // the rise, so a change on that edge or on clk_fast timing fails.
  localparam realtime MonAckWindowNs = 1.0;
  int mon_ack_moves = 0;

  always @(posedge mon_ack or negedge mon_ack)
    if (outputs_armed) begin
      mon_ack_moves++;
      if (safe_rise_time < 0.0 || $realtime - safe_rise_time > MonAckWindowNs)
        fail($sformatf("mon_ack moved to %b at %0.3f ns, %0.3f ns after the last clk_safe rise",
                       mon_ack, $realtime, $realtime - safe_rise_time));
    end

  task automatic expect_mon_ack_moves(input int least);
    $display("mon_ack changes judged against clk_safe: %0d", mon_ack_moves);
    if (mon_ack_moves < least)
      fail($sformatf("only %0d mon_ack changes judged, expected %0d or more", mon_ack_moves, least));
  endtask

  task automatic test_clock_switch();
    power_up();
    load_case(case_name("workload"));
    load_case_rams();
    mon_ack_rises = 0;
    mon_ack_falls = 0;
    mon_ack_moves = 0;
    u_monitor.restart();
    start_program(params[1]);

    // mon_req in mid-capture
    wait_mid_capture(60000);
    mon_req = 1'b1;
    switch_check(1'b1);
    wait_frame(400);
    mon_req = 1'b0;
    switch_check(1'b0);

    // CTRL.MON in mid-FFT
    wait_status_bit(StatusFft, 1'b1, 60000);
    #500;
    set_mon(1'b1);
    switch_check(1'b1);
    #1500;
    set_mon(1'b0);
    switch_check(1'b0);

    // mon_req during an analysis, released in the next capture
    wait_status_bit(StatusAnalysis, 1'b1, 60000);
    #300;
    mon_req = 1'b1;
    switch_check(1'b1);
    if (params[0] > 1)
      wait_mid_capture(60000);
    else
      #2000;
    mon_req = 1'b0;
    switch_check(1'b0);

    finish_program(300000);
    check_case_end();
    check_equal("mon_ack rises", mon_ack_rises, 3);
    check_equal("mon_ack falls", mon_ack_falls, 3);

    // RF strobes across many switches
    // Two STEP words that branch to each other pulse rf_update in every microword, so the output
    // checks judge the core clock in the cycles around each switch. The pauses are random, so the
    // two clocks meet at a new phase in every switch.
    write_microword(200, microword(OpStep, CondNone, 201, 0, 0, 0));
    write_microword(201, microword(OpStep, CondNone, 200, 0, 0, 0));
    u_monitor.set_expected(1, 0);
    u_monitor.expected_update[0] = limits_shadow[0];
    moves_on_safe = 0;
    moves_on_fast = 0;
    start_program(32'h0000_C800);
    #100;
    stops = '{0, 0};
    stop_last_clock = 0;
    stop_armed = 1'b1;
    for (int index = 0; index < 24; index++) begin
      #($urandom_range(20000, 60000) / 1000.0);
      if (index % 2 == 0)
        mon_req = 1'b1;
      else
        set_mon(1'b1);
      wait_core_clock(1'b1, 2000);
      #($urandom_range(20000, 60000) / 1000.0);
      if (index % 2 == 0)
        mon_req = 1'b0;
      else
        set_mon(1'b0);
      wait_core_clock(1'b0, 3000);
    end
    #100;
    stop_armed = 1'b0;
    $display("core clock stops judged: %0d to clk_safe (%0.3f to %0.3f ns), %0d to clk_fast (%0.3f to %0.3f ns)",
             stops[2], stop_least[2], stop_most[2], stops[1], stop_least[1], stop_most[1]);
    if (stops[2] < 20 || stops[1] < 20)
      fail("too few core clock stops judged across the switches");
    pulse_ctrl(CtrlHalt);
    wait_halted(2000);
    $display("RF output moves judged across 24 switch pairs: %0d on clk_safe, %0d on clk_fast",
             moves_on_safe, moves_on_fast);
    if (moves_on_safe < 24 || moves_on_fast < 24)
      fail("too few RF output moves judged across the switches");
    check_equal("rf_update steps of the STEP loop", rf_update_count, 1);
    expect_mon_ack_moves(54);
  endtask

  // LOSS OF CLK_FAST
  task automatic lose_fast_clock(input bit level);
    logic [31:0] status;
    fast_stop_level = level;
    fast_run = 1'b0;
    read_status(status);
    wait_core_clock(1'b1, 1000);
    read_status(status);
    check_equal("STATUS.ON_SAFE with clk_fast stopped", status[StatusOnSafe], 1'b1);
    check_equal("STATUS.FAST_LOST with clk_fast stopped", status[StatusFastLost], 1'b1);
  endtask

  task automatic test_fast_loss();
    logic [31:0] status;
    power_up();
    mon_ack_moves = 0;
    load_case(case_name("short"));
    load_case_rams();

    // stopped low in mid-capture
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    lose_fast_clock(1'b0);
    finish_program(300000);
    check_case_end();

    fast_run = 1'b1;
    wait_core_clock(1'b0, 3000);
    read_status(status);
    check_equal("STATUS.ON_SAFE with clk_fast back", status[StatusOnSafe], 1'b0);

    // stopped high in mid-capture, after a core reset
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    lose_fast_clock(1'b1);
    finish_program(300000);
    check_case_end();

    // repeat from a core reset with clk_fast still stopped
    core_reset(CoreResetPs);
    #1000;
    if (mon_ack !== 1'b1)
      fail("mon_ack low after a core reset with clk_fast stopped");
    run_case_program(300000);
    check_case_end();

    fast_run = 1'b1;
    wait_core_clock(1'b0, 3000);

    // loss of clk_safe in MON moves the core to clk_fast
    mon_req = 1'b1;
    wait_core_clock(1'b1, 2000);
    safe_stop_level = 1'b0;
    safe_run = 1'b0;
    #200;
    read_status(status);
    check_equal("STATUS.ON_SAFE with clk_safe stopped", status[StatusOnSafe], 1'b0);
    check_equal("STATUS.SAFE_LOST with clk_safe stopped", status[StatusSafeLost], 1'b1);
    expect_register(AddrLimits, 32'hFFFF_FFFF, limits_shadow[0], "limits word 0 on clk_fast in MON");
    safe_run = 1'b1;
    #500;
    read_status(status);
    check_equal("STATUS.ON_SAFE with clk_safe back", status[StatusOnSafe], 1'b1);
    wait_core_clock(1'b1, 2000);
    mon_req = 1'b0;
    wait_core_clock(1'b0, 2000);
    expect_mon_ack_moves(8);
  endtask

  // RESETS ALONE
  task automatic test_reset_alone();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    int          first_cycles;
    realtime     reset_time;
    realtime     access_start;
    logic [9:0]  address_before;

    power_up();
    load_case(case_name("short"));
    load_case_rams();

    // rst_n alone in MON, in mid-capture, with APB traffic
    ctrl_base = params[1] & 32'h00FF_FF00;
    set_mon(1'b1);
    wait_core_clock(1'b1, 1000);
    u_monitor.restart();
    start_program(params[1] | (32'h1 << CtrlMon));
    wait_mid_capture(60000);
    reset_time = 0;
    fork
      begin
        for (int index = 0; index < 10; index++) begin
          access_start = $realtime;
          u_apb.transfer(index % 2, AddrLimits + 12'(4 * (index % 8)), limits_shadow[index % 8],
                         data, error);
          if (reset_time > 0 && access_start > reset_time + 100 && !error)
            fail("APB access answered without PSLVERR while the core is in reset");
        end
      end
      begin
        #($urandom_range(60, 250));
        outputs_in_reset = 1'b1;
        rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    #200;
    sequencer_quiet = 1'b1;
    apb_write_refused(AddrLimits + 12'h004, 32'hDEAD_BEEF);
    apb_read_refused(AddrStatus);
    apb_write_refused(AddrRamAddr, 32'h0000_0155);
    while ($realtime < reset_time + 1500)
      @(posedge pclk);
    #1;
    rst_n = 1'b1;
    u_apb.transfer(1'b1, AddrRamAddr, 32'h0000_01A5, data, error, 1'b1);
    ram_address_shadow = error ? 10'h000 : 10'h1A5;
    first_cycles = u_apb.cycles;
    #300;
    outputs_in_reset = 1'b0;
    expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow},
                    $sformatf("RAM_ADDR after rst_n and a write in the first cycle after it (%0d cycles, PSLVERR %0d)",
                              first_cycles, error));
    read_status(status);
    check_equal("STATUS.HALTED after rst_n", status[StatusHalted], 1'b1);
    expect_register(AddrStepCount, 32'hFFFF, 32'h0, "STEP_COUNT after rst_n");
    expect_register(AddrCtrl, 32'h00FF_FF3F, 32'h0, "CTRL after rst_n");
    if (rf_nco_freq !== '0 || rf_phase_code !== '0 || rf_trim_addr !== '0 || rf_trim_data !== '0 ||
        alarm !== 1'b0)
      fail("RF words or alarm not cleared by rst_n");
    wait_core_clock(1'b0, 3000);
    verify_loaded_rams(1'b0);
    sequencer_quiet = 1'b0;

    // cap_rst_n alone in mid-capture, then apb_presetn alone in mid-traffic
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    capture_reset(CaptureResetCycles + $urandom_range(0, 8));
    u_apb.transfer(1'b0, AddrStatus, 32'h0, status, error, 1'b1);
    if (error)
      fail("STATUS read in the first cycle after cap_rst_n answered PSLVERR");
    check_equal("STATUS.FAULT after cap_rst_n in a capture", status[StatusFault], 1'b1);
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after cap_rst_n");

    wait_status_bit(StatusFft, 1'b1, 60000);
    address_before = ram_address_shadow;
    fork
      begin
        for (int index = 0; index < 8 && apb_presetn !== 1'b0; index++)
          u_apb.transfer(1'b0, AddrLimits + 12'(4 * index), 32'h0, data, error);
      end
      begin
        #($urandom_range(30, 200));
        @(posedge pclk);
        #2.5;
        apb_presetn = 1'b0;
        repeat (3)
          @(posedge pclk);
        u_apb.request_in_reset(AddrRamAddr, 32'h0000_02BC, 4);
        repeat (4)
          @(posedge pclk);
        #2.5;
        apb_presetn = 1'b1;
        u_apb.transfer(1'b1, AddrRamAddr, 32'h0000_01C3, data, error, 1'b1);
        ram_address_shadow = error ? address_before : 10'h1C3;
        first_cycles = u_apb.cycles;
      end
    join
    expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow},
                    $sformatf("RAM_ADDR after apb_presetn and a write in the first cycle after it (%0d cycles, PSLVERR %0d)",
                              first_cycles, error));
    if (mon_ack !== 1'b0)
      fail("core clock moved during apb_presetn");
    finish_program(300000);
    check_case_end();
    read_status(status);
    check_equal("STATUS.FAULT at the end", status[StatusFault], 1'b1);
    pulse_ctrl(CtrlFaultClr);
    read_status(status);
    check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);
  endtask

  // MINIMUM RESETS
  // One write crosses to the core, and a reset edge is placed in every cycle of it.
  task automatic sweep_reset_over_transfer(input bit apb_side, input int word);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [9:0]  address_before;
    bit          error;
    bit          first_error;
    int          first_cycles;
    int          length;
    string       reset_name;

    reset_name = apb_side ? "an apb_presetn" : "an rst_n";

    u_apb.transfer(1'b1, AddrLimits + 12'(4 * word), limits_shadow[word], data, error);
    length = u_apb.cycles;
    for (int cycle = 0; cycle <= length + 2; cycle++) begin
      old_value = limits_shadow[word];
      new_value = $urandom();
      address_before = ram_address_shadow;
      error = 1'b0;
      fork
        u_apb.transfer(1'b1, AddrLimits + 12'(4 * word), new_value, data, error);
        begin
          @(posedge pclk);
          if (apb_side) begin
            repeat (cycle)
              @(posedge pclk);
            #2.5;
            apb_presetn = 1'b0;
            repeat (ApbResetCycles)
              @(posedge pclk);
            #2.5;
            apb_presetn = 1'b1;
          end
          else begin
            #(1.0 + 10.0 * cycle + $urandom_range(0, 9999) / 1000.0);
            outputs_in_reset = 1'b1;
            rst_n = 1'b0;
            #(CoreResetPs / 1000.0);
            rst_n = 1'b1;
          end
        end
      join
      if (!apb_side) begin
        @(posedge pclk);
        #1;
      end
      u_apb.transfer(1'b1, AddrRamAddr, 32'h0000_0100 | cycle, data, first_error, 1'b1);
      first_cycles = u_apb.cycles;
      if (first_error)
        ram_address_shadow = apb_side ? address_before : 10'h000;
      else
        ram_address_shadow = 10'h100 | 10'(cycle);
      #400;
      outputs_in_reset = 1'b0;
      expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow},
                      $sformatf("RAM_ADDR after %s reset in cycle %0d and a write in the first cycle after it (%0d cycles, PSLVERR %0d)",
                                reset_name, cycle, first_cycles, first_error));
      apb_read(AddrLimits + 12'(4 * word), data);
      if (!u_apb.aborted && !error && data !== new_value)
        fail($sformatf("limits write completed before a reset in cycle %0d but word reads 0x%08h",
                       cycle, data));
      if (data !== new_value && data !== old_value)
        fail($sformatf("limits word 0x%08h after a reset in cycle %0d, neither 0x%08h nor 0x%08h",
                       data, cycle, old_value, new_value));
      limits_shadow[word] = data;
    end
  endtask

  task automatic all_resets_at_minimum();
    fork
      begin
        #($urandom_range(0, 5000) / 1000.0);
        outputs_in_reset = 1'b1;
        rst_n = 1'b0;
        #(CoreResetPs / 1000.0);
        rst_n = 1'b1;
      end
      capture_reset(CaptureResetCycles);
      apb_reset(ApbResetCycles);
    join
    ram_address_shadow = '0;
    #400;
    outputs_in_reset = 1'b0;
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] status;

    // power-up with clk_fast stopped, each reset at its minimum length
    fast_run = 1'b0;
    outputs_in_reset = 1'b1;
    fork
      begin
        #(safe_start_ps / 1000.0 + CoreResetPs / 1000.0);
        rst_n = 1'b1;
      end
      begin
        @(posedge clk_cap);
        capture_reset(CaptureResetCycles - 1);
      end
      begin
        @(posedge pclk);
        repeat (ApbResetCycles - 1)
          @(posedge pclk);
        #2.5;
        apb_presetn = 1'b1;
      end
    join
    apb_presetn = 1'b1;
    #300;
    outputs_armed = 1'b1;
    outputs_in_reset = 1'b0;
    check_reset_state();
    if (mon_ack !== 1'b1)
      fail("mon_ack low with clk_fast stopped since power-up");
    read_status(status);
    check_equal("STATUS.ON_SAFE with clk_fast stopped", status[StatusOnSafe], 1'b1);
    for (int word = 0; word < 4; word++)
      write_limit(word, $urandom());
    for (int word = 0; word < 4; word++)
      expect_register(AddrLimits + 12'(4 * word), 32'hFFFF_FFFF, limits_shadow[word],
                      "limits word on clk_safe");

    // sweeps on clk_safe, then on clk_fast
    sweep_reset_over_transfer(1'b0, 1);
    sweep_reset_over_transfer(1'b1, 2);
    fast_run = 1'b1;
    wait_core_clock(1'b0, 3000);
    sweep_reset_over_transfer(1'b0, 3);
    wait_core_clock(1'b0, 3000);
    sweep_reset_over_transfer(1'b1, 1);

    // every reset together at its minimum length
    all_resets_at_minimum();
    check_reset_state();
    wait_core_clock(1'b0, 3000);

    // a short measurement with a minimum cap_rst_n in mid-capture
    load_case(case_name("short"));
    load_case_rams();
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    capture_reset(CaptureResetCycles);
    finish_program(300000);
    check_case_end();
    read_status(status);
    check_equal("STATUS.FAULT after a minimum cap_rst_n", status[StatusFault], 1'b1);
  endtask

  // APB ERRORS
  task automatic test_apb_errors();
    logic [11:0] unmapped [0:13];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] ctrl_before;
    logic [63:0] value;
    logic [63:0] first_value;
    logic [63:0] second_value;
    logic [63:0] program_words [0:21];
    bit          error;
    int          idle_worst;
    int          burst_worst;
    int          errors_expected;

    power_up();

    // unmapped addresses and ignored address bits
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
                 12'h100, 12'h3FC, 12'h400, 12'h7FC, 12'h040 + 12'($urandom_range(0, 12'h7BF))};
    apb_write(AddrRamAddr | 12'h3, 32'h0000_0155);
    ram_address_shadow = 10'h155;
    expect_register(AddrRamAddr, 32'h3FF, 32'h155, "RAM_ADDR written with paddr[1:0] = 3");
    apb_read(AddrCtrl, ctrl_before);
    for (int index = 0; index < 14; index++) begin
      apb_write_refused(unmapped[index] & 12'hFFC, 32'hFFFF_FFFF);
      apb_read_refused(unmapped[index]);
    end
    expect_register(AddrCtrl, 32'hFFFF_FFFF, ctrl_before, "CTRL after unmapped writes");
    expect_register(AddrRamAddr, 32'h3FF, 32'h155, "RAM_ADDR after unmapped writes");
    read_status(status);
    check_equal("STATUS.HALTED after unmapped writes", status[StatusHalted], 1'b1);

    // programs: result rewrite, wait, burst, and a capture with its FFT
    program_words[0]  = microword(OpLoad,  CondNone,  1, SrcImm, 0, 0, 27'h123_4567);
    program_words[1]  = microword(OpShl,   CondNone,  2, 0, 32);
    program_words[2]  = microword(OpSub,   CondNone,  3, SrcImm, 0, 0, 27'h0AB_CDEF);
    program_words[3]  = microword(OpStore, CondNone,  4, 0, 0, 5);
    program_words[4]  = microword(OpNop,   CondStart, 4);
    program_words[5]  = microword(OpLoad,  CondNone,  6, SrcImm, 0, 0, 27'h765_4321);
    program_words[6]  = microword(OpShl,   CondNone,  7, 0, 32);
    program_words[7]  = microword(OpSub,   CondNone,  8, SrcImm, 0, 0, 27'h0FE_DCBA);
    program_words[8]  = microword(OpStore, CondNone,  9, 0, 0, 5);
    program_words[9]  = microword(OpNop,   CondStart, 9);
    program_words[10] = microword(OpLoad,  CondNone,  11, SrcLimits, 0, 3);
    program_words[11] = microword(OpLoad,  CondStart, 12, SrcResults, 0, 5);
    program_words[12] = microword(OpLoad,  CondNone,  10, SrcLimits, 0, 4);
    program_words[13] = microword(OpHalt,  CondNone,  0);
    program_words[14] = microword(OpNop,   CondNone,  0);
    program_words[15] = microword(OpNop,   CondNone,  0);
    program_words[16] = microword(OpStep,  CondNone,  17, 0, 0, 0);
    program_words[17] = microword(OpCapture, CondNone, 18);
    program_words[18] = microword(OpNop,   CondCapture, 18);
    program_words[19] = microword(OpNop,   CondFft, 19);
    program_words[20] = microword(OpNop,   CondAnalysis, 20);
    program_words[21] = microword(OpHalt,  CondNone,  0);
    for (int word = 0; word < 22; word++)
      write_microword(word, program_words[word]);
    write_limit(0, {8'h10, 9'd40, 15'd0});
    for (int word = 1; word < 8; word++)
      write_limit(word, $urandom());
    for (int word = 0; word < 4; word++) begin
      write_coefficient(RamTwiddle, word, $urandom());
      write_coefficient(RamWindow, word, $urandom());
    end
    first_value = {32'h0123_4567, 32'h0} - 64'h0AB_CDEF;
    second_value = {32'h0765_4321, 32'h0} - 64'h0FE_DCBA;

    u_monitor.set_expected(0, 0);
    start_program(32'h0);
    wait_pc(8'd4, 5000);

    // result high half from the holding register
    read_result(5, value);
    check_equal("result word 5 first value", value, first_value);
    apb_write_refused(AddrResults + 12'(5 * 8), 32'h1111_1111);
    apb_write_refused(AddrResults + 12'(5 * 8 + 4), 32'h2222_2222);
    apb_read(AddrResults + 12'(5 * 8), data);
    pulse_ctrl(CtrlStart);
    wait_pc(8'd9, 5000);
    apb_read(AddrResults + 12'(5 * 8 + 4), data);
    check_equal("high half read across a rewrite", data, first_value[63:32]);
    read_result(5, value);
    check_equal("result word 5 second value", value, second_value);
    apb_read(AddrResults + 12'(5 * 8), data);
    apb_read(AddrResults + 12'(6 * 8 + 4), data);
    check_equal("high-half read of word 6 after a low-half read of word 5", data,
                second_value[63:32]);

    // microprogram refused outside HALT
    set_ram_address(RamMicroprogram, 3);
    low_half_write_outside_halt(32'hFFFF_FFFF, errors_expected);
    errors_expected += 2;
    apb_write_refused(AddrRamDataHi, 32'hFFFF_FFFF);
    apb_read_refused(AddrRamDataLo);
    expect_register(AddrRamAddr, 32'h3FF, 32'h003, "RAM_ADDR after refused microprogram accesses");
    read_status(status);
    check_equal("STATUS.ERROR", status[31:24], errors_expected);

    // window load and limits reads while the sequencer waits
    write_coefficient(RamWindow, 2, 32'h1357_9BDF);
    read_coefficient(RamWindow, 2, data);
    check_equal("window word 2 loaded while idle", data, 32'h1357_9BDF);
    idle_worst = 0;
    for (int index = 0; index < 12; index++) begin
      apb_read(AddrLimits + 12'(4 * (index % 8)), data);
      check_equal("limits word while idle", data, limits_shadow[index % 8]);
      if (u_apb.cycles > idle_worst)
        idle_worst = u_apb.cycles;
    end

    // limits and results during a burst of sequencer accesses
    pulse_ctrl(CtrlStart);
    #200;
    burst_worst = 0;
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 2) begin
        apb_read(AddrResults + 12'(5 * 8), data);
        check_equal("result word 5 low half in a burst", data, second_value[31:0]);
      end
      else begin
        apb_read(AddrLimits + 12'(4 * (index % 8)), data);
        check_equal("limits word in a burst", data, limits_shadow[index % 8]);
      end
      if (u_apb.cycles > burst_worst)
        burst_worst = u_apb.cycles;
    end
    write_limit(6, 32'h6666_6666);
    expect_register(AddrLimits + 12'h018, 32'hFFFF_FFFF, 32'h6666_6666, "limits word written in a burst");
    $display("APB access cycles: %0d while idle, %0d in a burst", idle_worst, burst_worst);
    if (burst_worst > idle_worst + 1)
      fail($sformatf("APB access in a burst took %0d cycles, %0d while idle", burst_worst, idle_worst));
    read_status(status);
    if (status[StatusHalted])
      fail("burst loop left early");
    pulse_ctrl(CtrlStart);
    wait_halted(5000);

    // coefficients refused while an FFT runs
    u_monitor.set_expected(1, 0);
    u_monitor.expected_update[0] = limits_shadow[0];
    start_program(32'h0000_1000);
    wait_status_bit(StatusFft, 1'b1, 60000);
    set_ram_address(RamTwiddle, 2);
    apb_read_refused(AddrRamDataLo);
    apb_write_refused(AddrRamDataLo, 32'h0);
    read_status(status);
    check_equal("STATUS.FFT_BUSY after the refused accesses", status[StatusFft], 1'b1);
    errors_expected += 2;
    check_equal("STATUS.ERROR", status[31:24], errors_expected);
    expect_register(AddrRamAddr, 32'h3FF, 32'h102, "RAM_ADDR after refused coefficient accesses");
    wait_halted(60000);
    read_coefficient(RamTwiddle, 2, data);
    check_equal("twiddle word 2 after refused accesses", data, twiddle_shadow[2]);
    read_microword(3, value);
    check_equal("microprogram word 3 after refused accesses", value, program_words[3]);

    // RAM select 3 refused, and ERROR saturating
    u_apb.transfer(1'b1, AddrRamAddr, 32'h0000_0300, data, error);
    if (!error) begin
      ram_address_shadow = 10'h300;
      apb_read_refused(AddrRamDataLo);
      errors_expected++;
      set_ram_address(RamTwiddle, 2);
    end
    else begin
      read_status(status);
      if (status[31:24] != errors_expected && status[31:24] != errors_expected + 1)
        fail($sformatf("STATUS.ERROR %0d after a refused RAM_ADDR write, expected %0d or %0d",
                       status[31:24], errors_expected, errors_expected + 1));
      errors_expected = status[31:24];
    end
    start_program(32'h0);
    wait_pc(8'd4, 5000);
    set_ram_address(RamMicroprogram, 9);
    while (errors_expected < 260) begin
      apb_write_refused(AddrRamDataHi, 32'h0);
      errors_expected++;
    end
    read_status(status);
    check_equal("STATUS.ERROR after 260 refused accesses", status[31:24], 8'hFF);
    expect_register(AddrRamAddr, 32'h3FF, 32'h009, "RAM_ADDR after refused accesses");
    pulse_ctrl(CtrlHalt);
    read_microword(9, value);
    check_equal("microprogram word 9 after refused writes", value, program_words[9]);

    // time-out with the core clock stopped
    stop_core_clocks(1'b0);
    #100;
    u_apb.transfer(1'b1, AddrLimits + 12'h01C, 32'h7777_7777, data, error);
    if (!error || u_apb.cycles < 60 || u_apb.cycles > 70)
      fail($sformatf("access with the core clock stopped ended after %0d cycles, PSLVERR %0d",
                     u_apb.cycles, error));
    u_apb.transfer(1'b1, AddrRamAddr, 32'h0000_02AA, data, error);
    if (!error || u_apb.cycles != 1)
      fail($sformatf("access after a time-out ended after %0d cycles, PSLVERR %0d", u_apb.cycles,
                     error));
    u_apb.transfer(1'b0, AddrStatus, 32'h0, data, error);
    if (!error || u_apb.cycles != 1)
      fail("second access after a time-out not refused in its first cycle");
    #2000;
    u_apb.transfer(1'b0, AddrStatus, 32'h0, data, error);
    if (!error)
      fail("access answered while the old answer cannot have returned");
    start_core_clocks();
    #1000;
    read_status(status);
    expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow}, "RAM_ADDR after a time-out");
    apb_read(AddrLimits + 12'h01C, data);
    if (data !== 32'h7777_7777 && data !== limits_shadow[7])
      fail($sformatf("limits word 7 is 0x%08h after a timed-out write", data));
    limits_shadow[7] = data;
    write_limit(7, 32'h0BAD_F00D);
    expect_register(AddrLimits + 12'h01C, 32'hFFFF_FFFF, 32'h0BAD_F00D, "limits word 7");
  endtask

  // FULL-SCALE TONES
  task automatic test_fullscale();
    power_up();
    load_case(case_name("fullscale_rect"));
    load_case_rams();
    run_case_program(300000, 1'b1);
    check_case_end();

    core_reset(CoreResetPs);
    #300;
    check_reset_state();
    wait_core_clock(1'b0, 3000);
    load_case("fullscale_hann");
    load_case_rams();
    run_case_program(300000, 1'b1);
    check_case_end();
  endtask

  // CAPTURE FAULTS
  task automatic test_capture_fault();
    logic [31:0] status;
    logic [31:0] drops;
    int          stopped_edges;
    int          stop_cycles;

    power_up();
    load_case(case_name("retry"));
    load_case_rams();

    // cap_rst_n in mid-capture
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    capture_reset(CaptureResetCycles + 4);
    read_status(status);
    check_equal("STATUS.FAULT after cap_rst_n", status[StatusFault], 1'b1);
    finish_program(300000);
    check_case_end();
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after cap_rst_n");
    pulse_ctrl(CtrlFaultClr);
    read_status(status);
    check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);

    // FIFO overflow while the core clock stands
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    stop_core_clocks(1'b0);
    stopped_edges = 0;
    if (!$value$plusargs("stop_cycles=%d", stop_cycles))
      stop_cycles = 40;
    repeat (stop_cycles) begin
      @(posedge clk_cap);
      stopped_edges++;
    end
    start_core_clocks();
    #200;
    apb_read(AddrDropCount, drops);
    if (drops[15:0] < 4 * (stopped_edges - 12) || drops[15:0] > 4 * (stopped_edges + 2))
      fail($sformatf("DROP_COUNT %0d after %0d clk_cap cycles without a core clock", drops[15:0],
                     stopped_edges));
    read_status(status);
    check_equal("STATUS.FAULT after an overflow", status[StatusFault], 1'b1);

    finish_program(300000);
    check_case_end();
    pulse_ctrl(CtrlFaultClr);
    read_status(status);
    check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after FAULT_CLR");

    // a missing sample on one channel
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    valid_drop = 4'b0100;
    @(posedge clk_cap);
    valid_drop = 4'b0000;
    #100;
    read_status(status);
    check_equal("STATUS.FAULT after a missing sample", status[StatusFault], 1'b1);
    finish_program(300000);
    check_case_end();
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after a missing sample");

    // valid low across a frame start with no capture armed
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    valid_hold = 4'b1111;
    repeat (600)
      @(posedge clk_cap);
    valid_hold = 4'b0000;
    #100;
    read_status(status);
    check_equal("STATUS.FAULT after valid low outside a capture", status[StatusFault], 1'b0);
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after valid low outside a capture");

    // A capture armed while valid is low must wait for the next frame start that arrives.
    u_monitor.restart();
    wait_frame(3);
    valid_hold = 4'b1111;
    start_program(params[1]);
    wait_status_bit(StatusCapture, 1'b1, 60000);
    if (frame_count > 380)
      fail($sformatf("capture armed late in the frame (frame count %0d)", frame_count));
    wait_frame(400);
    valid_hold = 4'b0000;
    finish_program(300000);
    check_case_end(1'b0);
    expect_register(AddrStepCount, 32'hFFFF, 32'h1, "STEP_COUNT after a capture armed with valid low");
    read_status(status);
    check_equal("STATUS.FAULT after a capture armed with valid low", status[StatusFault], 1'b0);
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after a capture armed with valid low");

    // No reset follows the capture above, so the FIFOs still hold its last words, among them the
    // frame start that came in before its window closed. Valid returns with the sample of frame
    // count 0, the first frame start to enter the FIFOs after this arm. Every channel starts on
    // it, with no fault and no repeat, and the capture is done early in the next frame.
    u_monitor.restart();
    wait_frame(3);
    valid_hold = 4'b1111;
    start_program(params[1]);
    wait_status_bit(StatusCapture, 1'b1, 60000);
    if (frame_count > 380)
      fail($sformatf("capture armed late in the frame (frame count %0d)", frame_count));
    wait_frame(511);
    valid_hold = 4'b0000;
    wait_frame(511);
    wait_frame(100);
    read_status(status);
    check_equal("STATUS.CAPTURE_BUSY 100 samples after a frame begun as valid returned",
                status[StatusCapture], 1'b0);
    finish_program(300000);
    check_case_end(1'b0);
    expect_register(AddrStepCount, 32'hFFFF, 32'h2, "STEP_COUNT after a capture begun as valid returned");
    read_status(status);
    check_equal("STATUS.FAULT after a capture begun as valid returned", status[StatusFault], 1'b0);

    // the last sample missing on two channels, then valid low while the FFT runs
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    u_monitor.restart();
    start_program(params[1]);
    wait_mid_capture(60000);
    wait_frame(510);
    valid_drop = 4'b1001;
    @(posedge clk_cap);
    valid_drop = 4'b0000;
    #100;
    read_status(status);
    check_equal("STATUS.FAULT after a missing last sample", status[StatusFault], 1'b1);
    wait_status_bit(StatusFft, 1'b1, 60000);
    valid_hold = 4'b0110;
    wait_status_bit(StatusFft, 1'b0, 60000);
    valid_hold = 4'b0000;
    finish_program(300000);
    check_case_end();
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after missing samples");

    // the sample of the first frame start lost on some channels
    load_first_frame();
    lost_first_sample(4'b0001);
    lost_first_sample(4'b1000);
    lost_first_sample(4'b1111);
    dropped_first_sample(2);
  endtask

  // LOST FIRST FRAME START
  // The frame that begins at the capture's first frame start F carries other samples than the
  // frames around it (the tone a quarter turn on, at half amplitude), so the kept fields of each
  // channel show whether it captured from F or from F + 512. first_frame_results.hex holds the
  // model's results with each channel alone late, in four blocks.
  logic [31:0] first_frame_samples [0:2047];
  logic [31:0] step_samples [0:2047];
  logic [63:0] first_frame_results [0:511];
  logic [63:0] retry_results [0:127];
  localparam int KeptBase = 16;
  localparam int KeptFields = 2;

  task automatic load_first_frame();
    for (int index = 0; index < 2048; index++)
      first_frame_samples[index] = 'x;
    for (int index = 0; index < 512; index++)
      first_frame_results[index] = 'x;
    $readmemh({case_directory, "/first_frame_samples.hex"}, first_frame_samples);
    $readmemh({case_directory, "/first_frame_results.hex"}, first_frame_results);
    if ($isunknown(first_frame_samples[2047]) || $isunknown(first_frame_results[4 * params[4] - 1]))
      fail({"case ", case_directory, ": first-frame samples or results unreadable"});
    for (int word = 0; word < 128; word++)
      retry_results[word] = expected_results[word];
  endtask

  // A new measurement from a core reset, armed late enough in a frame to keep the wait for F
  // short. The program arms its capture about 50 samples after RUN.
  task automatic arm_before_frame_start();
    core_reset(CoreResetPs);
    #300;
    wait_core_clock(1'b0, 3000);
    u_monitor.restart();
    wait_frame(300);
    start_program(params[1]);
    wait_status_bit(StatusCapture, 1'b1, 60000);
    if (frame_count < 300 || frame_count > 460)
      fail($sformatf("capture armed outside frame counts 300 to 460 (frame count %0d)", frame_count));
  endtask

  // Called at the edge that takes frame count 511, so the swap starts with the next frame start.
  task automatic swap_frame(input bit first);
    for (int index = 0; index < 2048; index++) begin
      if (first) begin
        step_samples[index] = u_loopback.samples[index];
        u_loopback.samples[index] = first_frame_samples[index];
      end
      else
        u_loopback.samples[index] = step_samples[index];
    end
  endtask

  // Each channel's kept fields must equal the model's for the frame it started on.
  task automatic check_kept_frames(input logic [3:0] late, input string what);
    logic [63:0] value;
    int          block;
    bit          from_late;
    bit          from_first;
    for (int channel = 0; channel < 4; channel++) begin
      from_late = 1'b1;
      from_first = 1'b1;
      block = (channel + 1) % 4;
      for (int field = 0; field < KeptFields; field++) begin
        read_result(KeptBase + KeptFields * channel + field, value);
        if (value !== first_frame_results[channel * params[4] + KeptBase + KeptFields * channel + field])
          from_late = 1'b0;
        if (value !== first_frame_results[block * params[4] + KeptBase + KeptFields * channel + field])
          from_first = 1'b0;
      end
      if (late[channel] ? !from_late : !from_first)
        fail($sformatf("%s: channel %0d captured %s, expected the samples from %s", what, channel,
                       from_late ? "the samples from F + 512" : from_first ? "the samples from F" :
                       "samples of neither frame", late[channel] ? "F + 512" : "F"));
    end
  endtask

  task automatic check_late_capture(input logic [3:0] late, input string what);
    logic [31:0] status;
    bit          fault;
    int          block;
    fault = late != 4'b0000 && late != 4'b1111;
    wait_frame(40);
    read_status(status);
    check_equal({"STATUS.FAULT 40 samples after F, ", what}, status[StatusFault], fault);
    check_equal({"STATUS.CAPTURE_BUSY 40 samples after F, ", what}, status[StatusCapture], 1'b1);
    wait_frame(511);
    swap_frame(1'b0);
    wait_frame(100);
    read_status(status);
    check_equal({"STATUS.CAPTURE_BUSY 100 samples after F + 512, ", what}, status[StatusCapture], 1'b1);
    wait_frame(511);
    wait_frame(100);
    read_status(status);
    check_equal({"STATUS.CAPTURE_BUSY 100 samples after F + 1024, ", what}, status[StatusCapture], 1'b0);
    check_equal({"STATUS.FAULT after the capture, ", what}, status[StatusFault], fault);

    // A faulted capture is repeated by the X = 3 test, which shows in STEP_COUNT.
    finish_program(300000);
    if (fault) begin
      for (int channel = 0; channel < 4; channel++)
        if (late[channel])
          block = channel;
      for (int word = 0; word < 128; word++)
        expected_results[word] = word < params[4] ? first_frame_results[block * params[4] + word] : '0;
      check_case_end();
    end
    else begin
      check_case_end(1'b0);
      expect_register(AddrStepCount, 32'hFFFF, 32'h1, {"STEP_COUNT, ", what});
    end
    for (int word = 0; word < 128; word++)
      expected_results[word] = retry_results[word];
    check_kept_frames(late, what);
    read_status(status);
    check_equal({"STATUS.FAULT at the end, ", what}, status[StatusFault], fault);
    $display("%s: checked at %0d ns", what, $time);
  endtask

  task automatic lost_first_sample(input logic [3:0] channels);
    string what;
    what = $sformatf("cap_valid 4'b%b at F", ~channels);
    arm_before_frame_start();
    wait_frame(511);
    swap_frame(1'b1);
    valid_hold = channels;
    @(posedge clk_cap);
    valid_hold = 4'b0000;
    check_late_capture(channels, what);
    expect_register(AddrDropCount, 32'hFFFF, 32'h0, {"DROP_COUNT, ", what});
  endtask

  // With the core clock stopped, the FIFO of one channel fills and drops the sample of F. The
  // other channels hold valid low for the 32 samples up to frame count 510, so their FIFOs take
  // only the last sample before F, F and one more before the clock runs again. 32 missing samples
  // bring each 4-bit Gray gap count back to the value that the core last saw, so no gap event
  // reaches a channel that has just started on F.
  task automatic dropped_first_sample(input int channel);
    logic [31:0] drops;
    logic [3:0]  others;
    string       what;
    int          stopped_edges;
    what = $sformatf("the sample at F dropped by a full FIFO on channel %0d", channel);
    others = ~(4'b0001 << channel);
    arm_before_frame_start();
    wait_frame(478);
    valid_hold = others;
    stop_core_clocks(1'b0);
    stopped_edges = 0;
    do begin
      @(posedge clk_cap);
      stopped_edges++;
      if (frame_count == 510)
        valid_hold = 4'b0000;
      if (frame_count == 511)
        swap_frame(1'b1);
    end while (frame_count != 1);
    #1;
    start_core_clocks();
    check_late_capture(4'b0001 << channel, what);
    apb_read(AddrDropCount, drops);
    $display("DROP_COUNT %0d after %0d clk_cap cycles without a core clock", drops[15:0], stopped_edges);
    if (drops[15:0] < stopped_edges - 12 || drops[15:0] > stopped_edges + 4)
      fail($sformatf("DROP_COUNT %0d, %s after %0d clk_cap cycles without a core clock",
                     drops[15:0], what, stopped_edges));
  endtask

  // FAILING MEASUREMENT
  task automatic test_failing();
    logic [31:0] status;
    power_up();
    load_case(case_name("failing"));
    load_case_rams();
    run_case_program(300000, 1'b1);
    check_case_end();
    if (alarm !== 1'b1)
      fail("alarm low after the failing case");
    pulse_ctrl(CtrlAlarmClr);
    read_status(status);
    check_equal("STATUS.ALARM after ALARM_CLR", status[StatusAlarm], 1'b0);
    check_equal("alarm port after ALARM_CLR", alarm, 1'b0);
  endtask

  // ANALYSIS FIELDS AND RESULTS ARBITRATION
  localparam logic [63:0] StoreBase = 64'h0000_5A5A_5A50_0000;
  localparam int StorePasses = 8;

  int store_pass = 0;
  bit store_reading = 1'b0;
  bit store_reader_running = 1'b0;
  int store_reads = 0;

  // Store i of the loop writes StoreBase - (i + 1) to results word i mod 128, once a pass.
  function automatic logic [63:0] stored_value(input int pass, input int word);
    return StoreBase - 64'(128 * pass + word + 1);
  endfunction

  task automatic read_results_under_stores();
    logic [63:0] value;
    int          word;
    int          first_pass;
    bit          known;
    store_reader_running = 1'b1;
    while (store_reading) begin
      word = $urandom_range(0, 127);
      first_pass = store_pass;
      if (store_reads % 4 == 3)
        read_result(word, value);
      else begin
        apb_read(AddrResults + 12'(word * 8), value[31:0]);
        value[63:32] = stored_value(first_pass, word) >> 32;
      end
      known = 1'b0;
      for (int pass = first_pass - 1; pass <= store_pass; pass++)
        if (value === stored_value(pass, word))
          known = 1'b1;
      if (!known)
        fail($sformatf("result word %0d read as 0x%016h in store pass %0d, written by no STORE",
                       word, value, store_pass));
      store_reads++;

      // The pause lets the main thread take the APB between reads.
      #25;
    end
    store_reader_running = 1'b0;
  endtask

  task automatic wait_store_pass_end(input int limit_ns);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      #300;
      read_status(status);
    end while ((status[23:16] !== 8'd13 || status[StatusStart]) && $realtime - started < limit_ns);
    if (status[23:16] !== 8'd13)
      fail($sformatf("store pass %0d not ended within %0d ns (STATUS 0x%08h)", store_pass,
                     limit_ns, status));
  endtask

  task automatic check_store_pass();
    logic [31:0] data;
    int          mismatches;
    mismatches = 0;
    for (int word = 0; word < 128; word++) begin
      apb_read(AddrResults + 12'(word * 8), data);
      if (data !== stored_value(store_pass, word)[31:0]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("result word %0d low half 0x%08h after store pass %0d, expected 0x%08h",
                         word, data, store_pass, stored_value(store_pass, word)[31:0]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%0d result words wrong after store pass %0d", mismatches, store_pass));
  endtask

  task automatic test_datapath();
    logic [63:0] program_words [0:14];
    logic [31:0] status;

    // tone bin, expected phase and exponents held from one analysis to the next
    power_up();
    load_case(case_name("hold"));
    load_case_rams();
    run_case_program(300000, 1'b1);
    check_case_end();

    // the lanes cleared by rst_n with every unit idle
    $display("hold case done at %0d ns", $time);
    core_reset(CoreResetPs);
    #300;
    check_reset_state();
    wait_core_clock(1'b0, 3000);

    // APB reads of results words while the sequencer stores into them
    program_words[0]  = microword(OpLoad,  CondNone, 1, SrcImm, 0, 0, 27'h5A5_A5A5);
    program_words[1]  = microword(OpShl,   CondNone, 2, 0, 20);
    program_words[2]  = microword(OpSet,   CondNone, 3, 0, 0, 0, 27'h200_0000);
    program_words[3]  = microword(OpSet,   CondNone, 4, 0, 0, 0, 27'd31);
    for (int index = 0; index < 4; index++) begin
      program_words[4 + 2 * index] = microword(OpSub, CondNone, 5 + 2 * index, SrcImm, 0, 0, 1);
      program_words[5 + 2 * index] = microword(OpStore, CondNone, 6 + 2 * index);
      program_words[5 + 2 * index][36] = 1'b1;
    end
    program_words[11] = microword(OpStore, CondLoopZero, 12);
    program_words[11][36] = 1'b1;
    program_words[12] = microword(OpDec,   CondNone, 4);
    program_words[13] = microword(OpNop,   CondStart, 13);
    program_words[14] = microword(OpSet,   CondNone, 4, 0, 0, 0, 27'd31);
    for (int word = 0; word < 15; word++)
      write_microword(word, program_words[word]);
    u_monitor.set_expected(0, 0);
    store_pass = 0;
    store_reads = 0;
    start_program(32'h0);
    $display("store program started at %0d ns", $time);
    wait_store_pass_end(20000);
    check_store_pass();
    for (int pass = 1; pass < StorePasses; pass++) begin
      store_pass = pass;
      store_reading = 1'b1;
      fork
        read_results_under_stores();
      join_none
      wait (store_reader_running);
      pulse_ctrl(CtrlStart);
      wait_store_pass_end(20000);
      store_reading = 1'b0;
      wait (!store_reader_running);
      check_store_pass();
      $display("store pass %0d checked at %0d ns", pass, $time);
    end
    $display("%0d result reads during %0d store passes", store_reads, StorePasses - 1);
    pulse_ctrl(CtrlHalt);
    read_status(status);
    check_equal("STATUS.HALTED after the store passes", status[StatusHalted], 1'b1);
  endtask

  // HALT AND MICROPROGRAM LOAD
  task automatic test_halt_load();
    logic [63:0] program_words [0:14];
    logic [63:0] value;
    logic [31:0] data;
    logic [31:0] status;
    int          errors;

    sequencer_quiet = 1'b1;
    power_up();
    pulse_ctrl(CtrlHalt);
    read_status(status);
    check_equal("STATUS.HALTED after CTRL.HALT in HALT", status[StatusHalted], 1'b1);

    program_words[0]  = microword(OpLoad,  CondNone,  1, SrcImm, 0, 0, 27'h0A5A);
    program_words[1]  = microword(OpTrim,  CondNone,  2, 0, 0, 0, 27'h12);
    program_words[2]  = microword(OpStep,  CondNone,  3, 0, 0, 1);
    program_words[3]  = microword(OpLoad,  CondNone,  4, SrcImm, 0, 0, 27'h3C3C);
    program_words[4]  = microword(OpTrim,  CondNone,  5, 0, 0, 0, 27'h34);
    program_words[5]  = microword(OpNop,   CondStart, 5);
    program_words[6]  = microword(OpCmplt, CondNone,  7, SrcImm, 0, 0, 27'h3C3C);
    program_words[7]  = microword(OpNop,   CondStart, 7);
    program_words[8]  = microword(OpCmplt, CondNone,  9, SrcImm, 0, 0, 27'h3C3D);
    program_words[9]  = microword(OpNop,   CondStart, 9);
    program_words[10] = microword(OpAlarm, CondNone,  11);
    program_words[11] = microword(OpNop,   CondStart, 11);
    program_words[12] = microword(OpSet,   CondNone,  13, 0, 0, 0, 27'h300_0000);
    program_words[13] = microword(OpNop,   CondStart, 13);
    program_words[14] = microword(OpHalt,  CondNone,  0);
    write_limit(1, 32'h5C12_3456);

    // load in HALT, the address moving only on written words
    apb_write(AddrRamAddr, 32'h0);
    ram_address_shadow = '0;
    apb_write(AddrRamDataLo, program_words[0][31:0]);
    expect_register(AddrRamAddr, 32'h3FF, 32'h000, "RAM_ADDR after a low-half write");
    apb_write(AddrRamDataHi, program_words[0][63:32]);
    expect_register(AddrRamAddr, 32'h3FF, 32'h001, "RAM_ADDR after a high-half write");
    ram_address_shadow = 10'h001;
    microprogram_shadow[0] = program_words[0];
    microprogram_known[0] = 1'b1;
    for (int word = 1; word < 15; word++)
      write_microword(word, program_words[word]);
    expect_register(AddrRamAddr, 32'h3FF, 32'h00F, "RAM_ADDR after the load");
    for (int word = 0; word < 15; word++) begin
      read_microword(word, value);
      check_equal($sformatf("microprogram word %0d", word), value, program_words[word]);
    end
    expect_register(AddrRamAddr, 32'h3FF, 32'h00F, "RAM_ADDR after the read-back");
    read_status(status);
    check_equal("STATUS.ERROR after loading in HALT", status[31:24], 0);

    // run to the first wait
    u_monitor.set_expected(1, 2);
    u_monitor.expected_update[0] = 32'h5C12_3456;
    u_monitor.expected_trim[0] = 32'h0012_0A5A;
    u_monitor.expected_trim[1] = 32'h0034_3C3C;
    sequencer_quiet = 1'b0;
    start_program(32'h0);
    wait_pc(8'd5, 5000);
    check_equal("trim writes at the first wait", trim_count, 2);
    check_equal("rf_update at the first wait", rf_update_count, 1);
    read_status(status);
    check_equal("STATUS.HALTED while running", status[StatusHalted], 1'b0);

    // refused load while running, and RUN outside HALT ignored
    set_ram_address(RamMicroprogram, 3);
    low_half_write_outside_halt(32'h0, errors);
    errors += 2;
    apb_write_refused(AddrRamDataHi, 32'h0);
    apb_read_refused(AddrRamDataLo);
    expect_register(AddrRamAddr, 32'h3FF, 32'h003, "RAM_ADDR after a refused load");
    read_status(status);
    check_equal("STATUS.ERROR after a refused load", status[31:24], errors);
    pulse_ctrl(CtrlRun);
    #500;
    read_status(status);
    check_equal("micro-PC after RUN outside HALT", status[23:16], 5);
    check_equal("trim writes after RUN outside HALT", trim_count, 2);

    // compares, alarm and its clear
    // The failed compare is followed by a wait, so an alarm raised before the ALARM word shows.
    pulse_ctrl(CtrlStart);
    wait_pc(8'd7, 5000);
    read_status(status);
    check_equal("STATUS.FAIL after CMPLT of equal values", status[StatusFail], 1'b0);
    pulse_ctrl(CtrlStart);
    wait_pc(8'd9, 5000);
    read_status(status);
    check_equal("STATUS.FAIL after a failing CMPLT", status[StatusFail], 1'b1);
    check_equal("STATUS.ALARM before ALARM", status[StatusAlarm], 1'b0);
    check_equal("alarm port before ALARM", alarm, 1'b0);
    pulse_ctrl(CtrlStart);
    wait_pc(8'd11, 5000);
    read_status(status);
    check_equal("STATUS.FAIL after ALARM", status[StatusFail], 1'b1);
    check_equal("STATUS.ALARM after ALARM", status[StatusAlarm], 1'b1);
    check_equal("alarm port after ALARM", alarm, 1'b1);
    pulse_ctrl(CtrlStart);
    wait_pc(8'd13, 5000);
    read_status(status);
    check_equal("STATUS.FAIL after SET", status[StatusFail], 1'b0);
    check_equal("alarm port after SET", alarm, 1'b1);
    pulse_ctrl(CtrlAlarmClr);
    read_status(status);
    check_equal("STATUS.ALARM after ALARM_CLR", status[StatusAlarm], 1'b0);
    check_equal("alarm port after ALARM_CLR", alarm, 1'b0);

    // CTRL.HALT from a wait
    pulse_ctrl(CtrlHalt);
    read_status(status);
    check_equal("STATUS.HALTED after CTRL.HALT", status[StatusHalted], 1'b1);
    sequencer_quiet = 1'b1;
    #1000;
    read_microword(3, value);
    check_equal("microprogram word 3 after a refused load", value, program_words[3]);

    // a start request raised in HALT is taken by the first wait
    pulse_ctrl(CtrlStart);
    read_status(status);
    check_equal("STATUS.START pending in HALT", status[StatusStart], 1'b1);
    expect_register(AddrCtrl, 32'h8, 32'h8, "CTRL.START pending in HALT");
    u_monitor.restart();
    sequencer_quiet = 1'b0;
    start_program(32'h0);
    wait_pc(8'd7, 5000);
    check_equal("trim writes on the second run", trim_count, 2);
    for (int wait_word = 9; wait_word <= 13; wait_word += 2) begin
      pulse_ctrl(CtrlStart);
      wait_pc(8'(wait_word), 5000);
    end
    pulse_ctrl(CtrlStart);
    wait_halted(5000);
    pulse_ctrl(CtrlAlarmClr);
    sequencer_quiet = 1'b1;
    #1000;
    check_equal("rf_update on the second run", rf_update_count, 1);
  endtask

  // WATCHDOG
  int watchdog_us = 400;

  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $finish;
  end

  // MAIN
  initial begin
    real period_ns;
    int  seed;
    int  period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));

    period_ps = int'(period_ns * 1000.0);
    fast_period_ps = period_ps;
    fast_start_ps = $urandom_range(0, period_ps - 1);
    safe_start_ps = $urandom_range(0, 2499);
    cap_start_ps = $urandom_range(0, 6249);
    pclk_start_ps = $urandom_range(0, 9999);
    fast_high_ps = (period_ps + 1) / 2;
    fast_low_ps = period_ps / 2;
    ram_address_shadow = '0;
    ctrl_base = '0;
    fault_count = 0;
    for (int word = 0; word < 256; word++) begin
      twiddle_known[word] = 1'b0;
      window_known[word] = 1'b0;
      microprogram_known[word] = 1'b0;
      limits_known[word] = 1'b0;
    end
    u_loopback.clear();
    $display("test %s, seed %0d, clk_fast period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload":      test_workload();
      "clock_switch":  test_clock_switch();
      "fast_loss":     test_fast_loss();
      "reset_alone":   test_reset_alone();
      "reset_min":     test_reset_min();
      "apb_errors":    test_apb_errors();
      "fullscale":     test_fullscale();
      "capture_fault": test_capture_fault();
      "failing":       test_failing();
      "halt_load":     test_halt_load();
      "datapath":      test_datapath();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    #100;
    if (fault_count + monitor_faults + u_apb.fault_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults", fault_count + monitor_faults + u_apb.fault_count);
    $finish;
  end

endmodule
