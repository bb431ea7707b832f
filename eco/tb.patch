--- a/tb/gusli_cal_tb.sv
+++ b/tb/gusli_cal_tb.sv
@@ -30,6 +30,7 @@
   localparam int CtrlStart    = 3;
   localparam int CtrlAlarmClr = 4;
   localparam int CtrlFaultClr = 5;
+  localparam int CtrlLossClr  = 6;
 
   localparam int StatusHalted   = 0;
   localparam int StatusOnSafe   = 1;
@@ -42,6 +43,8 @@
   localparam int StatusFault    = 8;
   localparam int StatusFail     = 9;
   localparam int StatusStart    = 10;
+  localparam int StatusFastLossSeen = 11;
+  localparam int StatusSafeLossSeen = 12;
 
   localparam int RamMicroprogram = 0;
   localparam int RamTwiddle      = 1;
@@ -446,6 +449,8 @@
         outputs_in_reset = 1'b0;
       end
     join_none
+    #100;
+    expect_loss_flags(1'b0, 1'b0, "after rst_n");
   endtask
 
   task automatic capture_reset(input int cycles);
@@ -502,8 +507,10 @@
     #200;
     outputs_in_reset = 1'b0;
     check_reset_state();
-    if (expect_fast)
+    if (expect_fast) begin
       wait_core_clock(1'b0, 2000);
+      expect_loss_flags(1'b0, 1'b0, "once the core runs on clk_fast after power-up");
+    end
   endtask
 
   task automatic check_reset_state();
@@ -519,7 +526,8 @@
       fail($sformatf("STATUS 0x%08h: not HALTED after reset", value));
     if (value[StatusAlarm] || value[StatusFault] || value[StatusFail] || value[StatusStart])
       fail($sformatf("STATUS 0x%08h: flags set after reset", value));
-    expect_register(AddrCtrl, 32'h00FF_FF3F, 32'h0, "CTRL after reset");
+    check_loss_flags(value, 1'b0, 1'b0, "after reset");
+    expect_register(AddrCtrl, 32'h00FF_FF7F, 32'h0, "CTRL after reset");
     expect_register(AddrStepCount, 32'h0000_FFFF, 32'h0, "STEP_COUNT after reset");
     expect_register(AddrDropCount, 32'h0000_FFFF, 32'h0, "DROP_COUNT after reset");
     expect_register(AddrRamAddr, 32'h0000_03FF, 32'h0, "RAM_ADDR after reset");
@@ -533,7 +541,7 @@
   task automatic start_program(input logic [31:0] ctrl_value);
     ctrl_base = ctrl_value & 32'h00FF_FF04;
     apb_write(AddrCtrl, ctrl_base);
-    expect_register(AddrCtrl, 32'h00FF_FF37, ctrl_base, "CTRL before RUN");
+    expect_register(AddrCtrl, 32'h00FF_FF77, ctrl_base, "CTRL before RUN");
     apb_write(AddrCtrl, ctrl_base | (32'h1 << CtrlRun));
   endtask
 
@@ -546,6 +554,31 @@
     apb_write(AddrCtrl, ctrl_base | (32'h1 << bit_index));
   endtask
 
+  // LATCHED CLOCK LOSS FLAGS
+  // STATUS[15:13] are unused and are checked with the two flags.
+  task automatic check_loss_flags(input logic [31:0] status, input bit fast_loss_seen,
+                                  input bit safe_loss_seen, input string when);
+    if (status[StatusFastLossSeen] !== fast_loss_seen || status[StatusSafeLossSeen] !== safe_loss_seen ||
+        status[15:13] !== 3'b000)
+      fail($sformatf("STATUS 0x%08h %s: FAST_LOSS_SEEN %b, SAFE_LOSS_SEEN %b, [15:13] %b, expected %b, %b, 000",
+                     status, when, status[StatusFastLossSeen], status[StatusSafeLossSeen], status[15:13],
+                     fast_loss_seen, safe_loss_seen));
+  endtask
+
+  task automatic expect_loss_flags(input bit fast_loss_seen, input bit safe_loss_seen,
+                                   input string when);
+    logic [31:0] status;
+    apb_read(AddrStatus, status);
+    check_loss_flags(status, fast_loss_seen, safe_loss_seen, when);
+  endtask
+
+  task automatic clear_loss_flags(input bit fast_loss_seen, input bit safe_loss_seen,
+                                  input string when);
+    apb_write(AddrCtrl, ctrl_base | (32'h1 << CtrlLossClr));
+    expect_loss_flags(fast_loss_seen, safe_loss_seen, {"after LOSS_CLR ", when});
+    expect_register(AddrCtrl, 32'h1 << CtrlLossClr, 32'h0, {"CTRL.LOSS_CLR after LOSS_CLR ", when});
+  endtask
+
   task automatic wait_halted(input int limit_ns);
     logic [31:0] status;
     realtime started;
@@ -984,6 +1017,7 @@
     wait_core_clock(on_safe, 2000);
     read_status(status);
     check_equal("STATUS.ON_SAFE", status[StatusOnSafe], on_safe);
+    check_loss_flags(status, 1'b0, 1'b0, on_safe ? "after a switch to clk_safe" : "after a switch to clk_fast");
   endtask
 
   int mon_ack_rises = 0;
@@ -1185,20 +1219,81 @@
              moves_on_safe, moves_on_fast);
     if (moves_on_safe < 24 || moves_on_fast < 24)
       fail("too few RF output moves judged across the switches");
+    expect_loss_flags(1'b0, 1'b0, "after 24 switch pairs");
     check_equal("rf_update steps of the STEP loop", rf_update_count, 1);
     expect_mon_ack_moves(54);
   endtask
 
   // LOSS OF CLK_FAST
-  task automatic lose_fast_clock(input bit level);
+  // With clearing set, LOSS_CLR is written back to back from the stop until the core has moved
+  // to clk_safe, so that the clears reach the core while the loss is first reported.
+  task automatic lose_fast_clock(input bit level, input bit clearing = 1'b0);
     logic [31:0] status;
+    int          clears;
     fast_stop_level = level;
     fast_run = 1'b0;
-    read_status(status);
+    if (clearing) begin
+      clears = 0;
+      do begin
+        apb_write(AddrCtrl, ctrl_base | (32'h1 << CtrlLossClr));
+        clears++;
+      end while ((mon_ack !== 1'b1 || clears < 3) && clears < 40);
+    end
+    else
+      read_status(status);
     wait_core_clock(1'b1, 1000);
     read_status(status);
     check_equal("STATUS.ON_SAFE with clk_fast stopped", status[StatusOnSafe], 1'b1);
     check_equal("STATUS.FAST_LOST with clk_fast stopped", status[StatusFastLost], 1'b1);
+    check_loss_flags(status, 1'b1, 1'b0, clearing ? "with clk_fast stopped under LOSS_CLR writes" :
+                     "with clk_fast stopped");
+  endtask
+
+  // No STATUS read falls between the two, so FAST_LOST reads 0 at both and only the latched flag
+  // shows the loss.
+  task automatic lose_fast_clock_between_reads(input int interval_ns);
+    logic [31:0] status;
+    realtime     first_read;
+    int          moves_before;
+    read_status(status);
+    first_read = $realtime;
+    check_equal("STATUS.FAST_LOST before a loss between reads", status[StatusFastLost], 1'b0);
+    check_loss_flags(status, 1'b0, 1'b0, "before a loss between reads");
+    moves_before = mon_ack_moves;
+    #500;
+    fast_stop_level = 1'($urandom_range(0, 1));
+    fast_run = 1'b0;
+    #($urandom_range(2000, 3000));
+    fast_run = 1'b1;
+    wait_core_clock(1'b0, 3000);
+    check_equal("mon_ack changes in a loss between reads", mon_ack_moves - moves_before, 2);
+    if ($realtime < first_read + interval_ns)
+      #(first_read + interval_ns - $realtime);
+    read_status(status);
+    check_equal("STATUS.ON_SAFE after a loss between reads", status[StatusOnSafe], 1'b0);
+    check_equal("STATUS.FAST_LOST after a loss between reads", status[StatusFastLost], 1'b0);
+    check_loss_flags(status, 1'b1, 1'b0, "after a loss between reads");
+  endtask
+
+  // Every stop leaves at most 11 ns between rising edges of clk_fast, well within the 20 ns
+  // after which a source is taken as stopped.
+  task automatic stop_fast_clock_briefly(input int stops);
+    logic [31:0] status;
+    int          moves_before;
+    moves_before = mon_ack_moves;
+    for (int index = 0; index < stops; index++) begin
+      #($urandom_range(50000, 150000) / 1000.0);
+      fast_stop_level = 1'(index % 2);
+      fast_run = 1'b0;
+      #($urandom_range(4000, 10000) / 1000.0);
+      fast_run = 1'b1;
+    end
+    #200;
+    read_status(status);
+    check_equal("STATUS.ON_SAFE after short clk_fast stops", status[StatusOnSafe], 1'b0);
+    check_equal("STATUS.FAST_LOST after short clk_fast stops", status[StatusFastLost], 1'b0);
+    check_loss_flags(status, 1'b0, 1'b0, "after short clk_fast stops");
+    check_equal("mon_ack changes in short clk_fast stops", mon_ack_moves - moves_before, 0);
   endtask
 
   task automatic test_fast_loss();
@@ -1208,11 +1303,12 @@
     load_case(case_name("short"));
     load_case_rams();
 
-    // stopped low in mid-capture
+    // stopped low in mid-capture, with a clear while it is still lost
     u_monitor.restart();
     start_program(params[1]);
     wait_mid_capture(60000);
     lose_fast_clock(1'b0);
+    clear_loss_flags(1'b1, 1'b0, "with clk_fast stopped");
     finish_program(300000);
     check_case_end();
 
@@ -1220,28 +1316,56 @@
     wait_core_clock(1'b0, 3000);
     read_status(status);
     check_equal("STATUS.ON_SAFE with clk_fast back", status[StatusOnSafe], 1'b0);
+    check_equal("STATUS.FAST_LOST with clk_fast back", status[StatusFastLost], 1'b0);
+    check_loss_flags(status, 1'b1, 1'b0, "with clk_fast back");
+    clear_loss_flags(1'b0, 1'b0, "with clk_fast back");
+    clear_loss_flags(1'b0, 1'b0, "with no loss");
+
+    // stops shorter than the threshold, and a loss of a few microseconds between two reads
+    stop_fast_clock_briefly(8);
+    lose_fast_clock_between_reads(5000);
+    clear_loss_flags(1'b0, 1'b0, "after a loss between reads");
 
-    // stopped high in mid-capture, after a core reset
+    // stopped high in mid-capture, after a core reset, under clears
     core_reset(CoreResetPs);
     #300;
     wait_core_clock(1'b0, 3000);
     u_monitor.restart();
     start_program(params[1]);
     wait_mid_capture(60000);
-    lose_fast_clock(1'b1);
+    lose_fast_clock(1'b1, 1'b1);
     finish_program(300000);
     check_case_end();
 
     // repeat from a core reset with clk_fast still stopped
+    // The loss taken in reset, before clk_fast is seen, sets no flag.
     core_reset(CoreResetPs);
     #1000;
     if (mon_ack !== 1'b1)
       fail("mon_ack low after a core reset with clk_fast stopped");
+    read_status(status);
+    check_equal("STATUS.FAST_LOST after rst_n with clk_fast stopped", status[StatusFastLost], 1'b1);
+    check_loss_flags(status, 1'b0, 1'b0, "after rst_n with clk_fast stopped");
     run_case_program(300000);
     check_case_end();
 
     fast_run = 1'b1;
     wait_core_clock(1'b0, 3000);
+    expect_loss_flags(1'b0, 1'b0, "once clk_fast is first seen after rst_n");
+
+    // loss of clk_safe on clk_fast, with a clear while it is still lost
+    safe_stop_level = 1'($urandom_range(0, 1));
+    safe_run = 1'b0;
+    #200;
+    read_status(status);
+    check_equal("STATUS.ON_SAFE with clk_safe stopped on clk_fast", status[StatusOnSafe], 1'b0);
+    check_equal("STATUS.SAFE_LOST with clk_safe stopped on clk_fast", status[StatusSafeLost], 1'b1);
+    check_loss_flags(status, 1'b0, 1'b1, "with clk_safe stopped on clk_fast");
+    clear_loss_flags(1'b0, 1'b1, "with clk_safe stopped");
+    safe_run = 1'b1;
+    wait_status_bit(StatusSafeLost, 1'b0, 2000);
+    expect_loss_flags(1'b0, 1'b1, "with clk_safe back");
+    clear_loss_flags(1'b0, 1'b0, "with clk_safe back");
 
     // loss of clk_safe in MON moves the core to clk_fast
     mon_req = 1'b1;
@@ -1252,6 +1376,7 @@
     read_status(status);
     check_equal("STATUS.ON_SAFE with clk_safe stopped", status[StatusOnSafe], 1'b0);
     check_equal("STATUS.SAFE_LOST with clk_safe stopped", status[StatusSafeLost], 1'b1);
+    check_loss_flags(status, 1'b0, 1'b1, "with clk_safe stopped in MON");
     expect_register(AddrLimits, 32'hFFFF_FFFF, limits_shadow[0], "limits word 0 on clk_fast in MON");
     safe_run = 1'b1;
     #500;
@@ -1260,10 +1385,25 @@
     wait_core_clock(1'b1, 2000);
     mon_req = 1'b0;
     wait_core_clock(1'b0, 2000);
+    expect_loss_flags(1'b0, 1'b1, "after a clk_safe loss in MON");
     expect_mon_ack_moves(8);
   endtask
 
   // RESETS ALONE
+  // A short loss of each clock in turn, with the core on clk_fast and the sequencer halted, sets
+  // both latched flags ahead of a reset.
+  task automatic lose_clocks_briefly();
+    lose_fast_clock(1'($urandom_range(0, 1)));
+    fast_run = 1'b1;
+    wait_core_clock(1'b0, 3000);
+    safe_stop_level = 1'($urandom_range(0, 1));
+    safe_run = 1'b0;
+    #100;
+    safe_run = 1'b1;
+    wait_status_bit(StatusSafeLost, 1'b0, 2000);
+    expect_loss_flags(1'b1, 1'b1, "after a loss of each clock");
+  endtask
+
   task automatic test_reset_alone();
     logic [31:0] data;
     logic [31:0] status;
@@ -1276,6 +1416,7 @@
     power_up();
     load_case(case_name("short"));
     load_case_rams();
+    lose_clocks_briefly();
 
     // rst_n alone in MON, in mid-capture, with APB traffic
     ctrl_base = params[1] & 32'h00FF_FF00;
@@ -1321,8 +1462,9 @@
                               first_cycles, error));
     read_status(status);
     check_equal("STATUS.HALTED after rst_n", status[StatusHalted], 1'b1);
+    check_loss_flags(status, 1'b0, 1'b0, "after rst_n alone");
     expect_register(AddrStepCount, 32'hFFFF, 32'h0, "STEP_COUNT after rst_n");
-    expect_register(AddrCtrl, 32'h00FF_FF3F, 32'h0, "CTRL after rst_n");
+    expect_register(AddrCtrl, 32'h00FF_FF7F, 32'h0, "CTRL after rst_n");
     if (rf_nco_freq !== '0 || rf_phase_code !== '0 || rf_trim_addr !== '0 || rf_trim_data !== '0 ||
         alarm !== 1'b0)
       fail("RF words or alarm not cleared by rst_n");
@@ -1331,6 +1473,7 @@
     sequencer_quiet = 1'b0;
 
     // cap_rst_n alone in mid-capture, then apb_presetn alone in mid-traffic
+    lose_clocks_briefly();
     u_monitor.restart();
     start_program(params[1]);
     wait_mid_capture(60000);
@@ -1339,6 +1482,7 @@
     if (error)
       fail("STATUS read in the first cycle after cap_rst_n answered PSLVERR");
     check_equal("STATUS.FAULT after cap_rst_n in a capture", status[StatusFault], 1'b1);
+    check_loss_flags(status, 1'b1, 1'b1, "after cap_rst_n alone");
     expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after cap_rst_n");
 
     wait_status_bit(StatusFft, 1'b1, 60000);
@@ -1370,6 +1514,7 @@
                               first_cycles, error));
     if (mon_ack !== 1'b0)
       fail("core clock moved during apb_presetn");
+    expect_loss_flags(1'b1, 1'b1, "after apb_presetn alone");
     finish_program(300000);
     check_case_end();
     read_status(status);
@@ -1377,6 +1522,8 @@
     pulse_ctrl(CtrlFaultClr);
     read_status(status);
     check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);
+    check_loss_flags(status, 1'b1, 1'b1, "after FAULT_CLR");
+    clear_loss_flags(1'b0, 1'b0, "at the end");
   endtask
 
   // MINIMUM RESETS
@@ -1439,6 +1586,7 @@
       expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow},
                       $sformatf("RAM_ADDR after %s reset in cycle %0d and a write in the first cycle after it (%0d cycles, PSLVERR %0d)",
                                 reset_name, cycle, first_cycles, first_error));
+      expect_loss_flags(1'b0, 1'b0, $sformatf("after %s reset in cycle %0d", reset_name, cycle));
       apb_read(AddrLimits + 12'(4 * word), data);
       if (!u_apb.aborted && !error && data !== new_value)
         fail($sformatf("limits write completed before a reset in cycle %0d but word reads 0x%08h",
@@ -1467,6 +1615,32 @@
     outputs_in_reset = 1'b0;
   endtask
 
+  // clk_fast stops one edge after rst_n falls, so its domain has the reset in its first
+  // synchronizer flop only. It takes the reset when clk_fast returns, long after rst_n has ended,
+  // and its clk_safe monitor then starts again from "not seen" although clk_safe never stopped.
+  task automatic reset_with_fast_stopping();
+    logic [31:0] status;
+    @(posedge clk_fast);
+    #0.1;
+    outputs_in_reset = 1'b1;
+    rst_n = 1'b0;
+    @(posedge clk_fast);
+    fast_stop_level = 1'b0;
+    fast_run = 1'b0;
+    #(CoreResetPs / 1000.0);
+    rst_n = 1'b1;
+    ram_address_shadow = '0;
+    #300;
+    outputs_in_reset = 1'b0;
+    check_reset_state();
+    #500;
+    fast_run = 1'b1;
+    wait_core_clock(1'b0, 3000);
+    read_status(status);
+    check_equal("STATUS.SAFE_LOST once clk_fast has returned after rst_n", status[StatusSafeLost], 1'b0);
+    check_loss_flags(status, 1'b0, 1'b0, "once clk_fast has returned after rst_n");
+  endtask
+
   task automatic test_reset_min();
     logic [31:0] data;
     logic [31:0] status;
@@ -1511,9 +1685,11 @@
     sweep_reset_over_transfer(1'b1, 2);
     fast_run = 1'b1;
     wait_core_clock(1'b0, 3000);
+    expect_loss_flags(1'b0, 1'b0, "once clk_fast has started after rst_n");
     sweep_reset_over_transfer(1'b0, 3);
     wait_core_clock(1'b0, 3000);
     sweep_reset_over_transfer(1'b1, 1);
+    reset_with_fast_stopping();
 
     // every reset together at its minimum length
     all_resets_at_minimum();
