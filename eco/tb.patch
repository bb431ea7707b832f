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
@@ -69,6 +72,7 @@
   localparam int CondFft      = 4;
   localparam int CondAnalysis = 5;
   localparam int CondLoopZero = 7;
+  localparam int CondTimerZero = 8;
   localparam int CondAlways   = 9;
 
   localparam int SrcLimits  = 8;
@@ -446,6 +450,8 @@
         outputs_in_reset = 1'b0;
       end
     join_none
+    #100;
+    expect_loss_flags(1'b0, 1'b0, "after rst_n");
   endtask
 
   task automatic capture_reset(input int cycles);
@@ -502,8 +508,10 @@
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
@@ -519,7 +527,8 @@
       fail($sformatf("STATUS 0x%08h: not HALTED after reset", value));
     if (value[StatusAlarm] || value[StatusFault] || value[StatusFail] || value[StatusStart])
       fail($sformatf("STATUS 0x%08h: flags set after reset", value));
-    expect_register(AddrCtrl, 32'h00FF_FF3F, 32'h0, "CTRL after reset");
+    check_loss_flags(value, 1'b0, 1'b0, "after reset");
+    expect_register(AddrCtrl, 32'h00FF_FF7F, 32'h0, "CTRL after reset");
     expect_register(AddrStepCount, 32'h0000_FFFF, 32'h0, "STEP_COUNT after reset");
     expect_register(AddrDropCount, 32'h0000_FFFF, 32'h0, "DROP_COUNT after reset");
     expect_register(AddrRamAddr, 32'h0000_03FF, 32'h0, "RAM_ADDR after reset");
@@ -533,7 +542,7 @@
   task automatic start_program(input logic [31:0] ctrl_value);
     ctrl_base = ctrl_value & 32'h00FF_FF04;
     apb_write(AddrCtrl, ctrl_base);
-    expect_register(AddrCtrl, 32'h00FF_FF37, ctrl_base, "CTRL before RUN");
+    expect_register(AddrCtrl, 32'h00FF_FF77, ctrl_base, "CTRL before RUN");
     apb_write(AddrCtrl, ctrl_base | (32'h1 << CtrlRun));
   endtask
 
@@ -546,6 +555,31 @@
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
@@ -985,6 +1019,7 @@
     wait_core_clock(on_safe, 2000);
     read_status(status);
     check_equal("STATUS.ON_SAFE", status[StatusOnSafe], on_safe);
+    check_loss_flags(status, 1'b0, 1'b0, on_safe ? "after a switch to clk_safe" : "after a switch to clk_fast");
   endtask
 
   int mon_ack_rises = 0;
@@ -1186,34 +1221,118 @@
              moves_on_safe, moves_on_fast);
     if (moves_on_safe < 24 || moves_on_fast < 24)
       fail("too few RF output moves judged across the switches");
+    expect_loss_flags(1'b0, 1'b0, "after 24 switch pairs");
     check_equal("rf_update steps of the STEP loop", rf_update_count, 1);
     expect_mon_ack_moves(54);
   endtask
 
+  // CLK_SAFE STOPS
+  // The clk_safe monitor sees clk_safe divided by two, so stops after an even and after an odd
+  // count of rising edges leave that copy at opposite levels. A parity below 0 takes the next edge.
+  int safe_edges = 0;
+
+  always @(posedge clk_safe) safe_edges++;
+
+  task automatic stop_safe_clock(input bit level, input int parity, output int stopped_parity);
+    do begin
+      @(posedge clk_safe);
+      #0.1;
+    end while (parity >= 0 && (safe_edges + int'(level)) % 2 != parity);
+    safe_stop_level = level;
+    safe_run = 1'b0;
+    #10;
+    stopped_parity = safe_edges % 2;
+    if (parity >= 0 && stopped_parity != parity)
+      fail($sformatf("clk_safe stopped after %0d edges, not at parity %0d", safe_edges, parity));
+  endtask
+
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
     logic [31:0] status;
+    int          first_parity;
+    int          stopped_parity;
     power_up();
     mon_ack_moves = 0;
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
 
@@ -1221,50 +1340,97 @@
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
 
-    // loss of clk_safe in MON moves the core to clk_fast
-    mon_req = 1'b1;
-    wait_core_clock(1'b1, 2000);
-    safe_stop_level = 1'b0;
-    safe_run = 1'b0;
+    // loss of clk_safe on clk_fast, with a clear while it is still lost
+    stop_safe_clock(1'($urandom_range(0, 1)), -1, first_parity);
     #200;
     read_status(status);
-    check_equal("STATUS.ON_SAFE with clk_safe stopped", status[StatusOnSafe], 1'b0);
-    check_equal("STATUS.SAFE_LOST with clk_safe stopped", status[StatusSafeLost], 1'b1);
-    expect_register(AddrLimits, 32'hFFFF_FFFF, limits_shadow[0], "limits word 0 on clk_fast in MON");
+    check_equal("STATUS.ON_SAFE with clk_safe stopped on clk_fast", status[StatusOnSafe], 1'b0);
+    check_equal("STATUS.SAFE_LOST with clk_safe stopped on clk_fast", status[StatusSafeLost], 1'b1);
+    check_loss_flags(status, 1'b0, 1'b1, "with clk_safe stopped on clk_fast");
+    clear_loss_flags(1'b0, 1'b1, "with clk_safe stopped");
     safe_run = 1'b1;
-    #500;
-    read_status(status);
-    check_equal("STATUS.ON_SAFE with clk_safe back", status[StatusOnSafe], 1'b1);
+    wait_status_bit(StatusSafeLost, 1'b0, 2000);
+    expect_loss_flags(1'b0, 1'b1, "with clk_safe back");
+    clear_loss_flags(1'b0, 1'b0, "with clk_safe back");
+
+    // loss of clk_safe in MON moves the core to clk_fast, stopped low and then high
+    // The low stop leaves clk_safe's divided copy at the other level than the loss above, so that
+    // one of the two losses is seen with the copy high. The high stop leaves the clk_safe gate
+    // output high, so only the mask stops it.
+    mon_req = 1'b1;
     wait_core_clock(1'b1, 2000);
+    for (int level = 0; level < 2; level++) begin
+      stop_safe_clock(1'(level), level == 0 ? 1 - first_parity : -1, stopped_parity);
+      #200;
+      read_status(status);
+      check_equal($sformatf("STATUS.ON_SAFE with clk_safe stopped at %0d", level), status[StatusOnSafe], 1'b0);
+      check_equal($sformatf("STATUS.SAFE_LOST with clk_safe stopped at %0d", level), status[StatusSafeLost], 1'b1);
+      check_loss_flags(status, 1'b0, 1'b1, $sformatf("with clk_safe stopped at %0d in MON", level));
+      expect_register(AddrLimits, 32'hFFFF_FFFF, limits_shadow[0], "limits word 0 on clk_fast in MON");
+      safe_run = 1'b1;
+      #500;
+      read_status(status);
+      check_equal("STATUS.ON_SAFE with clk_safe back", status[StatusOnSafe], 1'b1);
+      wait_core_clock(1'b1, 2000);
+    end
     mon_req = 1'b0;
     wait_core_clock(1'b0, 2000);
-    expect_mon_ack_moves(8);
+    expect_loss_flags(1'b0, 1'b1, "after two clk_safe losses in MON");
+    expect_mon_ack_moves(10);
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
@@ -1277,6 +1443,7 @@
     power_up();
     load_case(case_name("short"));
     load_case_rams();
+    lose_clocks_briefly();
 
     // rst_n alone in MON, in mid-capture, with APB traffic
     ctrl_base = params[1] & 32'h00FF_FF00;
@@ -1322,8 +1489,9 @@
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
@@ -1332,6 +1500,7 @@
     sequencer_quiet = 1'b0;
 
     // cap_rst_n alone in mid-capture, then apb_presetn alone in mid-traffic
+    lose_clocks_briefly();
     u_monitor.restart();
     start_program(params[1]);
     wait_mid_capture(60000);
@@ -1340,6 +1509,7 @@
     if (error)
       fail("STATUS read in the first cycle after cap_rst_n answered PSLVERR");
     check_equal("STATUS.FAULT after cap_rst_n in a capture", status[StatusFault], 1'b1);
+    check_loss_flags(status, 1'b1, 1'b1, "after cap_rst_n alone");
     expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after cap_rst_n");
 
     wait_status_bit(StatusFft, 1'b1, 60000);
@@ -1371,6 +1541,7 @@
                               first_cycles, error));
     if (mon_ack !== 1'b0)
       fail("core clock moved during apb_presetn");
+    expect_loss_flags(1'b1, 1'b1, "after apb_presetn alone");
     finish_program(300000);
     check_case_end();
     read_status(status);
@@ -1378,6 +1549,8 @@
     pulse_ctrl(CtrlFaultClr);
     read_status(status);
     check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);
+    check_loss_flags(status, 1'b1, 1'b1, "after FAULT_CLR");
+    clear_loss_flags(1'b0, 1'b0, "at the end");
   endtask
 
   // MINIMUM RESETS
@@ -1440,6 +1613,7 @@
       expect_register(AddrRamAddr, 32'h3FF, {22'h0, ram_address_shadow},
                       $sformatf("RAM_ADDR after %s reset in cycle %0d and a write in the first cycle after it (%0d cycles, PSLVERR %0d)",
                                 reset_name, cycle, first_cycles, first_error));
+      expect_loss_flags(1'b0, 1'b0, $sformatf("after %s reset in cycle %0d", reset_name, cycle));
       apb_read(AddrLimits + 12'(4 * word), data);
       if (!u_apb.aborted && !error && data !== new_value)
         fail($sformatf("limits write completed before a reset in cycle %0d but word reads 0x%08h",
@@ -1468,6 +1642,51 @@
     outputs_in_reset = 1'b0;
   endtask
 
+  // clk_fast stops one edge after rst_n falls, so its domain has the reset in its first
+  // synchronizer flop only. It takes the reset when clk_fast returns, long after rst_n has ended,
+  // and its clk_safe monitor then starts again from "not seen" although clk_safe never stopped.
+  // The clk_fast gate enable is left high, so the clk_safe gate may open only once clk_fast is
+  // masked: two reset synchronizer flops, the three cycles of the mask and the acknowledge flop
+  // put the rise of mon_ack at the sixth rising edge of clk_safe after rst_n falls or later.
+  localparam int ResetAckEdges = 6;
+
+  int safe_edges_at_ack = 0;
+
+  always @(posedge mon_ack) safe_edges_at_ack = safe_edges;
+
+  task automatic reset_with_fast_stopping();
+    logic [31:0] status;
+    int          edges_at_reset;
+    @(posedge clk_fast);
+    #0.1;
+    if (mon_ack !== 1'b0)
+      fail("mon_ack high before a core reset on clk_fast");
+    outputs_in_reset = 1'b1;
+    rst_n = 1'b0;
+    edges_at_reset = safe_edges;
+    @(posedge clk_fast);
+    fast_stop_level = 1'b0;
+    fast_run = 1'b0;
+    #(CoreResetPs / 1000.0);
+    if (mon_ack !== 1'b1)
+      fail("mon_ack low at the end of a core reset with clk_fast stopped");
+    $display("mon_ack rose at clk_safe edge %0d after rst_n fell", safe_edges_at_ack - edges_at_reset);
+    if (safe_edges_at_ack - edges_at_reset < ResetAckEdges)
+      fail($sformatf("mon_ack rose at clk_safe edge %0d after rst_n fell with clk_fast stopped, expected %0d or later",
+                     safe_edges_at_ack - edges_at_reset, ResetAckEdges));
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
@@ -1512,18 +1731,24 @@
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
     check_reset_state();
     wait_core_clock(1'b0, 3000);
 
-    // a short measurement with a minimum cap_rst_n in mid-capture
+    // a short measurement in MON with a minimum cap_rst_n in mid-capture
+    // On clk_safe the read sides leave reset while the write sides are still in it, and their
+    // first samples arrive while the read pointers settle. None of them may be dropped.
     load_case(case_name("short"));
     load_case_rams();
+    mon_req = 1'b1;
+    wait_core_clock(1'b1, 2000);
     u_monitor.restart();
     start_program(params[1]);
     wait_mid_capture(60000);
@@ -1532,6 +1757,9 @@
     check_case_end();
     read_status(status);
     check_equal("STATUS.FAULT after a minimum cap_rst_n", status[StatusFault], 1'b1);
+    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after a minimum cap_rst_n in MON");
+    mon_req = 1'b0;
+    wait_core_clock(1'b0, 3000);
   endtask
 
   // APB ERRORS
@@ -1752,11 +1980,30 @@
 
   // FULL-SCALE TONES
   task automatic test_fullscale();
+    logic [31:0] status;
     power_up();
     load_case(case_name("fullscale_rect"));
     load_case_rams();
-    run_case_program(300000, 1'b1);
+
+    // The last sample of channel 2 is missing, so that channel alone repeats its capture from the
+    // next frame start. Under the rectangular window every sample counts in the results.
+    fork
+      run_case_program(300000, 1'b1);
+      begin
+        // The polls leave the bus free between reads, since the program is started on it.
+        wait (rf_update_count > 0);
+        do begin
+          #50;
+          read_status(status);
+        end while (!status[StatusCapture]);
+        wait_frame(0);
+        wait_frame(509);
+        drop_sample(4'b0100);
+      end
+    join
     check_case_end();
+    read_status(status);
+    check_equal("STATUS.FAULT after the last sample of channel 2 went missing", status[StatusFault], 1'b1);
 
     core_reset(CoreResetPs);
     #300;
@@ -1769,6 +2016,44 @@
   endtask
 
   // CAPTURE FAULTS
+  // A new measurement from a core reset, with its capture running from a frame start eight
+  // samples back.
+  task automatic start_fault_capture();
+    core_reset(CoreResetPs);
+    #300;
+    wait_core_clock(1'b0, 3000);
+    u_monitor.restart();
+    start_program(params[1]);
+    wait_status_bit(StatusCapture, 1'b1, 60000);
+    wait_frame(0);
+    wait_frame(8);
+  endtask
+
+  // The drop request is moved between clk_cap edges, so the loopback takes it at the next rising
+  // edge and presents the sample after it with valid low.
+  task automatic drop_sample(input logic [3:0] channels);
+    @(negedge clk_cap);
+    #0.5;
+    valid_drop = channels;
+    @(posedge clk_cap);
+    #0.5;
+    valid_drop = 4'b0000;
+  endtask
+
+  // One missing sample on one channel must show as a fault at once.
+  task automatic channel_gap_fault(input int channel);
+    logic [31:0] status;
+    drop_sample(4'(1 << channel));
+    #100;
+    read_status(status);
+    check_equal($sformatf("STATUS.FAULT after a missing sample on channel %0d", channel),
+                status[StatusFault], 1'b1);
+    pulse_ctrl(CtrlFaultClr);
+    read_status(status);
+    check_equal($sformatf("STATUS.FAULT after FAULT_CLR following channel %0d", channel),
+                status[StatusFault], 1'b0);
+  endtask
+
   task automatic test_capture_fault();
     logic [31:0] status;
     logic [31:0] drops;
@@ -1802,8 +2087,10 @@
     wait_mid_capture(60000);
     stop_core_clocks(1'b0);
     stopped_edges = 0;
+    // More than 2^13 samples are dropped on every channel, so the upper bits of the Gray-coded
+    // drop counts cross as well.
     if (!$value$plusargs("stop_cycles=%d", stop_cycles))
-      stop_cycles = 40;
+      stop_cycles = 8400;
     repeat (stop_cycles) begin
       @(posedge clk_cap);
       stopped_edges++;
@@ -1824,22 +2111,68 @@
     check_equal("STATUS.FAULT after FAULT_CLR", status[StatusFault], 1'b0);
     expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after FAULT_CLR");
 
-    // a missing sample on one channel
-    core_reset(CoreResetPs);
-    #300;
-    wait_core_clock(1'b0, 3000);
-    u_monitor.restart();
-    start_program(params[1]);
-    wait_mid_capture(60000);
-    valid_drop = 4'b0100;
-    @(posedge clk_cap);
-    valid_drop = 4'b0000;
+    // a missing sample on channels 0, 2 and 3 in turn, then 16 missing on channel 1
+    // Each channel has its fault cleared before the next one is judged. The other three channels
+    // then get no samples, so they stay waiting for a frame start while channel 1 goes on.
+    // Channel 1 loses 16 samples while the core clock stands, which returns its 4-bit Gray gap
+    // count to the value that the core last saw, so only the frame start at the wrong index can
+    // show the fault.
+    start_fault_capture();
+    channel_gap_fault(0);
+    channel_gap_fault(2);
+    channel_gap_fault(3);
+    valid_hold = 4'b1101;
+    stop_core_clocks(1'b0);
+    repeat (2)
+      @(posedge clk_cap);
+    valid_hold = 4'b1111;
+    repeat (16)
+      @(posedge clk_cap);
+    valid_hold = 4'b1101;
+    repeat (3)
+      @(posedge clk_cap);
+    start_core_clocks();
     #100;
+    valid_hold = 4'b0000;
+    if (frame_count > 400)
+      fail($sformatf("16 missing samples on channel 1 placed late in the frame (frame count %0d)",
+                     frame_count));
+    wait_frame(0);
+    wait_frame(40);
+    read_status(status);
+    check_equal("STATUS.FAULT after 16 missing samples on channel 1 and a frame start", status[StatusFault],
+                1'b1);
+    finish_program(300000);
+    check_case_end();
+    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after missing samples on each channel");
+
+    // a missing sample on channel 1, then an overflow on channel 3 alone
+    // Channels 0 and 2 take their fault from valid held low, which then keeps all three from
+    // filling their FIFOs while the core clock stands.
+    start_fault_capture();
+    channel_gap_fault(1);
+    valid_hold = 4'b0111;
+    #100;
+    pulse_ctrl(CtrlFaultClr);
+    read_status(status);
+    check_equal("STATUS.FAULT with channels 0 to 2 waiting for a frame start", status[StatusFault], 1'b0);
+    stop_core_clocks(1'b0);
+    stopped_edges = 0;
+    repeat (40) begin
+      @(posedge clk_cap);
+      stopped_edges++;
+    end
+    start_core_clocks();
+    #200;
     read_status(status);
-    check_equal("STATUS.FAULT after a missing sample", status[StatusFault], 1'b1);
+    check_equal("STATUS.FAULT after an overflow on channel 3 alone", status[StatusFault], 1'b1);
+    apb_read(AddrDropCount, drops);
+    if (drops[15:0] < stopped_edges - 12 || drops[15:0] > stopped_edges + 2)
+      fail($sformatf("DROP_COUNT %0d after %0d clk_cap cycles without a core clock on channel 3 alone",
+                     drops[15:0], stopped_edges));
+    valid_hold = 4'b0000;
     finish_program(300000);
     check_case_end();
-    expect_register(AddrDropCount, 32'hFFFF, 32'h0, "DROP_COUNT after a missing sample");
 
     // valid low across a frame start with no capture armed
     core_reset(CoreResetPs);
@@ -2240,6 +2573,63 @@
     pulse_ctrl(CtrlHalt);
     read_status(status);
     check_equal("STATUS.HALTED after the store passes", status[StatusHalted], 1'b1);
+    check_compares_and_timer();
+  endtask
+
+  // COMPARE OPERANDS AND TIMER
+  // 27 ones at shifts 0, 20 and 37 set every bit of the shifted compare operand at least once,
+  // and each compare meets an equal ACC, so neither CMPGT nor CMPLT may set FAIL. The LOAD after
+  // SET TIMER carries 1 in IMM[26:24] and must leave TIMER alone.
+  localparam int CompareEntry = 32;
+  localparam int TimerLimits = 112;
+  localparam int TimerCycles = 200;
+
+  task automatic check_compares_and_timer();
+    logic [63:0] program_words [0:15];
+    logic [31:0] status;
+    int          cycles;
+    program_words[0]  = microword(OpSet,   CondNone, 1, 0, 0, 0, 27'h300_0000);
+    program_words[1]  = microword(OpLoad,  CondNone, 2, SrcImm, 0, 0, 27'h7FF_FFFF);
+    program_words[2]  = microword(OpCmpgt, CondNone, 3, SrcImm, 0, 0, 27'h7FF_FFFF);
+    program_words[3]  = microword(OpCmplt, CondNone, 4, SrcImm, 0, 0, 27'h7FF_FFFF);
+    program_words[4]  = microword(OpShl,   CondNone, 5, 0, 20);
+    program_words[5]  = microword(OpCmpgt, CondNone, 6, SrcImm, 20, 0, 27'h7FF_FFFF);
+    program_words[6]  = microword(OpCmplt, CondNone, 7, SrcImm, 20, 0, 27'h7FF_FFFF);
+    program_words[7]  = microword(OpShl,   CondNone, 8, 0, 17);
+    program_words[8]  = microword(OpCmpgt, CondNone, 9, SrcImm, 37, 0, 27'h7FF_FFFF);
+    program_words[9]  = microword(OpCmplt, CondNone, 10, SrcImm, 37, 0, 27'h7FF_FFFF);
+    program_words[10] = microword(OpStep,  CondNone, 11, 0, 0, TimerLimits);
+    program_words[11] = microword(OpSet,   CondNone, 12, 0, 0, 0, 27'h100_0000 | TimerCycles);
+    program_words[12] = microword(OpLoad,  CondNone, 13, SrcImm, 0, 0, 27'h100_FFFF);
+    program_words[13] = microword(OpNop,   CondTimerZero, 13);
+    program_words[14] = microword(OpStep,  CondNone, 15, 0, 0, TimerLimits + 1);
+    program_words[15] = microword(OpHalt,  CondNone, 0);
+    for (int word = 0; word < 16; word++) begin
+      program_words[word][7:0] = program_words[word][7:0] + 8'(CompareEntry);
+      write_microword(CompareEntry + word, program_words[word]);
+    end
+    write_limit(TimerLimits, {8'h21, 9'd70, 15'd0});
+    write_limit(TimerLimits + 1, {8'h43, 9'd90, 15'd0});
+    u_monitor.set_expected(2, 0);
+    u_monitor.expected_update[0] = limits_shadow[TimerLimits];
+    u_monitor.expected_update[1] = limits_shadow[TimerLimits + 1];
+
+    update_cycles.delete();
+    start_program(32'(CompareEntry) << 8);
+    wait_halted(5000);
+    read_status(status);
+    check_equal("STATUS.FAIL after compares of equal values", status[StatusFail], 1'b0);
+    if (update_cycles.size() != 2) begin
+      fail($sformatf("%0d rf_update strobes around the TIMER wait, expected 2", update_cycles.size()));
+    end
+    else begin
+      cycles = update_cycles[1] - update_cycles[0];
+      $display("TIMER wait of %0d cycles: %0d core cycles between the STEP strobes", TimerCycles, cycles);
+      if (cycles < TimerCycles || cycles > TimerCycles + 32)
+        fail($sformatf("%0d core cycles between the STEP words around a wait for TIMER %0d",
+                       cycles, TimerCycles));
+    end
+    check_equal("rf_update steps around the TIMER wait", rf_update_count, 2);
   endtask
 
   // HALT AND MICROPROGRAM LOAD
@@ -2311,8 +2701,8 @@
     set_ram_address(RamMicroprogram, 3);
     low_half_write_outside_halt(32'h0, errors);
     errors += 2;
-    apb_write_refused(AddrRamDataHi, 32'h0);
     apb_read_refused(AddrRamDataLo);
+    apb_write_refused(AddrRamDataHi, 32'h0);
     expect_register(AddrRamAddr, 32'h3FF, 32'h003, "RAM_ADDR after a refused load");
     read_status(status);
     check_equal("STATUS.ERROR after a refused load", status[31:24], errors);
@@ -2356,6 +2746,12 @@
     check_equal("STATUS.HALTED after CTRL.HALT", status[StatusHalted], 1'b1);
     sequencer_quiet = 1'b1;
     #1000;
+
+    // A high-half write with the twiddle RAM selected writes nothing. The refused microword write
+    // before it stays refused now that the sequencer is halted.
+    set_ram_address(RamTwiddle, 5);
+    apb_write(AddrRamDataHi, 32'h0);
+    expect_register(AddrRamAddr, 32'h3FF, 32'h105, "RAM_ADDR after a high-half write to the twiddle RAM");
     read_microword(3, value);
     check_equal("microprogram word 3 after a refused load", value, program_words[3]);
 
