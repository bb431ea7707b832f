`timescale 1ns/1ps

module rf_monitor (
  input  logic        clk_cap,
  input  logic [23:0] rf_nco_freq,
  input  logic [7:0]  rf_phase_code,
  input  logic        rf_update,
  input  logic [7:0]  rf_trim_addr,
  input  logic [15:0] rf_trim_data,
  input  logic        rf_trim_we,
  input  logic        alarm,
  input  logic        armed,            // reset has acted, outputs are judged
  input  logic        in_reset,         // outputs may return to their reset values
  input  logic        quiet,            // no strobe and no alarm allowed
  input  logic        on_safe,          // mon_ack
  input  logic        clocks_steady,    // clk_fast and clk_safe both running
  input  int          fast_period_ps,
  output int          step,             // RF step now applied, for the loopback
  output int          update_count,
  output int          trim_count,
  output int          fault_count
);

  localparam int MaxUpdates = 64;
  localparam int MaxTrims = 256;

  logic [31:0] expected_update [0:MaxUpdates-1];
  logic [31:0] expected_trim [0:MaxTrims-1];
  int          update_total;
  int          trim_total;
  int          repeat_count;            // rf_update repeats of the step in force
  realtime     update_time [0:MaxUpdates-1];
  logic        update_seen = 1'b0;
  logic        trim_seen = 1'b0;
  logic [31:0] update_value = '0;
  logic [23:0] trim_value = '0;

  task automatic fail(input string message);
    fault_count++;
    $display("BENCH FAIL: %s at %0d ns", message, $time);
    $error("%s", message);
  endtask

  task automatic load(input string directory, input int updates, input int trims);
    for (int index = 0; index < MaxUpdates; index++)
      expected_update[index] = '0;
    for (int index = 0; index < MaxTrims; index++)
      expected_trim[index] = '0;
    $readmemh({directory, "/rf.hex"}, expected_update);
    if (trims > 0)
      $readmemh({directory, "/trims.hex"}, expected_trim);
    update_total = updates;
    trim_total = trims;
    restart();
  endtask

  task automatic set_expected(input int updates, input int trims);
    update_total = updates;
    trim_total = trims;
    restart();
  endtask

  task automatic restart();
    update_count = 0;
    repeat_count = 0;
    trim_count = 0;
    step = 0;
  endtask

  // RF STEP CHECK
  // A STEP that repeats the word in force (a repeated capture) leaves the step where it is.
  always @(rf_update or rf_nco_freq or rf_phase_code) begin
    #0.001;
    if (armed) begin
      if (rf_update === 1'b1 && (!update_seen || {rf_phase_code, rf_nco_freq} != update_value)) begin
        if (update_count > 0 && {rf_phase_code, rf_nco_freq} == expected_update[update_count - 1]) begin
          if (repeat_count == 0)
            $display("note: rf_update repeats step %0d at %0d ns", update_count - 1, $time);
          repeat_count++;
        end
        else if (update_count >= update_total) begin
          fail($sformatf("rf_update %0d beyond the %0d expected, word 0x%08h", update_count,
                         update_total, {rf_phase_code, rf_nco_freq}));
        end
        else begin
          if ({rf_phase_code, rf_nco_freq} !== expected_update[update_count])
            fail($sformatf("rf_update %0d: phase 0x%02h freq 0x%06h, expected 0x%08h", update_count,
                           rf_phase_code, rf_nco_freq, expected_update[update_count]));
          update_time[update_count] = $realtime;
          update_count++;
          repeat_count = 0;
          step = update_count - 1;
        end
      end
      else if (rf_update !== 1'b1 && {rf_phase_code, rf_nco_freq} != update_value && !in_reset) begin
        fail($sformatf("rf_nco_freq or rf_phase_code moved without rf_update (0x%08h to 0x%08h)",
                       update_value, {rf_phase_code, rf_nco_freq}));
      end
      if (rf_update === 1'b1 && quiet)
        fail("rf_update while the sequencer must be still");
      if ($isunknown({rf_update, rf_phase_code, rf_nco_freq}))
        fail("unknown RF step output");
    end
    update_seen = (rf_update === 1'b1);
    update_value = {rf_phase_code, rf_nco_freq};
  end

  // TRIM CHECK
  always @(rf_trim_we or rf_trim_addr or rf_trim_data) begin
    #0.001;
    if (armed) begin
      if (rf_trim_we === 1'b1 && (!trim_seen || {rf_trim_addr, rf_trim_data} != trim_value)) begin
        if (quiet)
          fail("rf_trim_we while the sequencer must be still");
        else if (trim_count >= trim_total)
          fail($sformatf("trim write %0d beyond the %0d expected (addr 0x%02h data 0x%04h)",
                         trim_count, trim_total, rf_trim_addr, rf_trim_data));
        else if ({8'h00, rf_trim_addr, rf_trim_data} !== expected_trim[trim_count])
          fail($sformatf("trim write %0d: addr 0x%02h data 0x%04h, expected 0x%06h", trim_count,
                         rf_trim_addr, rf_trim_data, expected_trim[trim_count][23:0]));
        trim_count++;
      end
      else if (rf_trim_we !== 1'b1 && {rf_trim_addr, rf_trim_data} != trim_value && !in_reset) begin
        fail($sformatf("rf_trim_addr or rf_trim_data moved without rf_trim_we (0x%06h to 0x%06h)",
                       trim_value, {rf_trim_addr, rf_trim_data}));
      end
      if ($isunknown({rf_trim_we, rf_trim_addr, rf_trim_data}))
        fail("unknown trim output");
    end
    trim_seen = (rf_trim_we === 1'b1);
    trim_value = {rf_trim_addr, rf_trim_data};
  end

  // STROBE WIDTH CHECK
  // A strobe is one core cycle wide. Away from a clock switch or a stopped source that is exactly
  // one period of the clock in use, and near one it is more than zero and less than a switch gap
  // plus a cycle.
  realtime switch_time = -1.0e9;
  realtime update_rise = -1.0;
  realtime trim_rise = -1.0;
  int      update_widths_checked = 0;
  int      trim_widths_checked = 0;

  // Edges, not levels, so that the block is not taken for combinational logic.
  always @(posedge on_safe or negedge on_safe or posedge clocks_steady or negedge clocks_steady)
    switch_time = $realtime;

  task automatic check_width(input string name, input realtime rise, input bit reset_seen);
    realtime fall;
    realtime width;
    realtime expected;
    bit      safe_at_rise;
    fall = $realtime;
    width = fall - rise;
    safe_at_rise = on_safe;
    if (rise < 0.0 || reset_seen || in_reset)
      return;
    if (width <= 0.0)
      fail($sformatf("%s high for %0.3f ns", name, width));
    #100;
    if (in_reset)
      return;
    if (switch_time < rise - 100.0 && clocks_steady) begin
      expected = safe_at_rise ? 2.5 : fast_period_ps / 1000.0;
      if (width < expected - 0.002 || width > expected + 0.002)
        fail($sformatf("%s high for %0.3f ns, one core cycle is %0.3f ns", name, width, expected));
    end
    else if (width >= 15.0)
      fail($sformatf("%s high for %0.3f ns across a clock switch", name, width));
    if (name == "rf_update")
      update_widths_checked++;
    else
      trim_widths_checked++;
  endtask

  bit update_reset_seen = 1'b0;
  bit trim_reset_seen = 1'b0;

  always @(posedge rf_update) begin
    update_rise = $realtime;
    update_reset_seen = in_reset;
  end
  always @(posedge in_reset) begin
    update_reset_seen = 1'b1;
    trim_reset_seen = 1'b1;
  end
  always @(negedge rf_update)
    if (armed)
      fork
        check_width("rf_update", update_rise, update_reset_seen);
      join_none
  always @(posedge rf_trim_we) begin
    trim_rise = $realtime;
    trim_reset_seen = in_reset;
  end
  always @(negedge rf_trim_we)
    if (armed)
      fork
        check_width("rf_trim_we", trim_rise, trim_reset_seen);
      join_none

  // ALARM AND STROBE QUIET CHECK
  always @(posedge clk_cap) begin
    if (armed) begin
      if ($isunknown(alarm))
        fail("alarm unknown");
      if (quiet && (alarm !== 1'b0 || rf_update !== 1'b0 || rf_trim_we !== 1'b0))
        fail("strobe or alarm high while the sequencer must be still");
    end
  end

  always @(posedge alarm)
    if (armed && quiet)
      fail("alarm rose while the sequencer must be still");

  always @(posedge armed) begin
    update_seen = (rf_update === 1'b1);
    update_value = {rf_phase_code, rf_nco_freq};
    trim_seen = (rf_trim_we === 1'b1);
    trim_value = {rf_trim_addr, rf_trim_data};
  end

  initial begin
    update_total = 0;
    trim_total = 0;
    fault_count = 0;
    restart();
  end

endmodule
