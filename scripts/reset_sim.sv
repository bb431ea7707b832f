`timescale 1ns/1ps

module reset_sim;

  // CLOCKS
  // Periods of clk_fast, clk_safe, clk_cap, pclk and scan_clk, with unrelated start phases.
  logic clk_fast = 1'b0;
  logic clk_safe = 1'b0;
  logic clk_cap  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.21;
    forever #0.5555 clk_fast = !clk_fast;
  end
  initial begin
    #0.77;
    forever #1.25 clk_safe = !clk_safe;
  end
  initial begin
    #1.9;
    forever #3.125 clk_cap = !clk_cap;
  end
  initial begin
    #3.3;
    forever #5.0 pclk = !pclk;
  end
  initial begin
    #4.1;
    forever #5.0 scan_clk = !scan_clk;
  end

  // PORTS
  logic        rst_n       = 1'b0;
  logic        cap_rst_n   = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        mon_req     = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = 8'h00;
  logic [3:0]  cap_valid   = 4'hf;
  logic [15:0] cap_i0, cap_i1, cap_i2, cap_i3;
  logic [15:0] cap_q0, cap_q1, cap_q2, cap_q3;
  logic [11:0] apb_paddr   = 12'h000;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'h0;

  logic        mon_ack;
  logic [23:0] rf_nco_freq;
  logic [7:0]  rf_phase_code;
  logic        rf_update;
  logic [7:0]  rf_trim_addr;
  logic [15:0] rf_trim_data;
  logic        rf_trim_we;
  logic        alarm;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  logic checking = 1'b0;  // read by the output watch in the wrapper

  reset_sim_dut dut (.*);

  // CAPTURE SAMPLES
  // A new sample on every channel in every clk_cap cycle, changed on the falling edge.
  logic [15:0] pattern = 16'hace1;

  always @(negedge clk_cap) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
  end

  assign cap_i0 = pattern;
  assign cap_q0 = ~pattern;
  assign cap_i1 = {pattern[7:0], pattern[15:8]};
  assign cap_q1 = pattern ^ 16'h5a5a;
  assign cap_i2 = pattern + 16'd3;
  assign cap_q2 = {pattern[0], pattern[15:1]};
  assign cap_i3 = pattern ^ 16'hffff;
  assign cap_q3 = pattern - 16'd7;

  // APB READ
  // Inputs change just after the rising edge. The wait for PREADY is bounded, since the
  // reset of either side may end the access.
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESET SEQUENCE
  real core_reset_ns;
  real cap_reset_ns;
  real apb_reset_ns;
  real settle_ns;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns) ||
        !$value$plusargs("cap_reset_ns=%f", cap_reset_ns) ||
        !$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) begin
      $display("RESET_SIM ERROR reset lengths not given");
      $finish;
    end
    if (!$value$plusargs("settle_ns=%f", settle_ns))
      settle_ns = 1000.0;
    $display("RESET_SIM lengths rst_n %0.1f ns, cap_rst_n %0.1f ns, apb_presetn %0.1f ns",
             core_reset_ns, cap_reset_ns, apb_reset_ns);

    // All three from the unknown start state, each released after its minimum length.
    fork
      #(core_reset_ns) rst_n = 1'b1;
      #(cap_reset_ns) cap_rst_n = 1'b1;
      #(apb_reset_ns) apb_presetn = 1'b1;
    join
    checking = 1'b1;
    $display("RESET_SIM PHASE all released at %0.3f ns", $realtime);
    #(settle_ns);
    apb_read(12'h004);
    apb_read(12'h000);

    // Core reset alone, with an APB access to the core running into it.
    $display("RESET_SIM PHASE rst_n alone at %0.3f ns", $realtime);
    fork
      apb_read(12'h004);
      begin
        #25.3;
        rst_n = 1'b0;
        #(core_reset_ns);
        rst_n = 1'b1;
      end
    join
    #(settle_ns);
    apb_read(12'h004);

    // Capture reset alone.
    $display("RESET_SIM PHASE cap_rst_n alone at %0.3f ns", $realtime);
    #7.9;
    cap_rst_n = 1'b0;
    #(cap_reset_ns);
    cap_rst_n = 1'b1;
    #(settle_ns / 2);
    apb_read(12'h00c);

    // APB reset alone, in the middle of an access.
    $display("RESET_SIM PHASE apb_presetn alone at %0.3f ns", $realtime);
    fork
      apb_read(12'h004);
      begin
        #13.7;
        apb_presetn = 1'b0;
        #(apb_reset_ns);
        apb_presetn = 1'b1;
      end
    join
    #(settle_ns / 2);
    apb_read(12'h004);
    #50;

    $display("RESET_SIM DONE at %0.3f ns", $realtime);
    dut.report();
    $finish;
  end

endmodule
