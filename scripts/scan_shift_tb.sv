`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;  // scan_clk
  localparam real SAMPLE = 1.0;   // scan_out is sampled this long before the rising edge

  // PORTS
  // Functional clocks stay low and the resets inactive. Every domain shifts on scan_clk.
  logic        clk_fast    = 1'b0;
  logic        clk_safe    = 1'b0;
  logic        clk_cap     = 1'b0;
  logic        pclk        = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        cap_rst_n   = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        mon_req     = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b1;
  logic [7:0]  scan_in     = 8'h00;
  logic [3:0]  cap_valid   = 4'h0;
  logic [15:0] cap_i0      = 16'h0;
  logic [15:0] cap_i1      = 16'h0;
  logic [15:0] cap_i2      = 16'h0;
  logic [15:0] cap_i3      = 16'h0;
  logic [15:0] cap_q0      = 16'h0;
  logic [15:0] cap_q1      = 16'h0;
  logic [15:0] cap_q2      = 16'h0;
  logic [15:0] cap_q3      = 16'h0;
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

  scan_sim_dut dut (.*);

  // CHAIN DATA
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int margin;
  int stretch;
  int walk_start;
  int alternate_start;
  int gated_at;
  int cycles;

  // RESULTS
  logic [7:0] applied [MAX_CYCLES];
  int         checked [CHAINS];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  int         first_error [CHAINS];
  logic       first_value [CHAINS];
  int         filled [CHAINS];
  logic       flushed [CHAINS];
  int         arrival [CHAINS];
  int         gated_errors;
  int         gated_ones;

  // Zeros, one 1 per chain (three cycles apart, so that crossed chains show), then a stretch of
  // 0011 with its phase moved by one per chain, and zeros until the stretch has left every chain.
  function automatic logic [7:0] pattern(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < walk_start)
        pattern[chain] = 1'b0;
      else if (cycle < alternate_start)
        pattern[chain] = cycle == walk_start + 3 * chain;
      else if (cycle < alternate_start + stretch)
        pattern[chain] = ((cycle - alternate_start + chain) >> 1) & 1;
      else
        pattern[chain] = 1'b0;
    end
  endfunction

  // scan_out before rising edge number cycle holds the bit applied length cycles earlier.
  // Every stage starts unknown, so the first known bit on scan_out gives the length as well, and
  // the walking 1 gives it a second time.
  task automatic compare(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic expected;
      seen = scan_out[chain];
      if (filled[chain] < 0 && !$isunknown(seen)) begin
        filled[chain] = cycle;
        flushed[chain] = seen;
      end
      else if (filled[chain] >= 0 && arrival[chain] < 0 && !$isunknown(seen) && seen !== flushed[chain])
        arrival[chain] = cycle - (walk_start + 3 * chain);
      if (cycle < length[chain])
        continue;
      expected = applied[cycle - length[chain]][chain] ^ invert[chain];
      checked[chain]++;
      if (seen === expected)
        continue;
      if ($isunknown(seen))
        unknowns[chain]++;
      else
        mismatches[chain]++;
      if (first_error[chain] < 0) begin
        first_error[chain] = cycle;
        first_value[chain] = seen;
      end
    end
  endtask

  task automatic shift(input int cycle);
    scan_in = applied[cycle];
    #(PERIOD / 2 - SAMPLE);
    compare(cycle);
    #(SAMPLE);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  // With test_mode low, scan_clk must reach no flop and every scan_out must stay low. The
  // pattern is put back afterwards, so a shift during this phase fails the later compare.
  task automatic gated_check(input int pulses);
    logic [7:0] held;
    held = scan_in;
    test_mode = 1'b0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      scan_in = pulse[0] ? 8'h55 : 8'haa;
      #(PERIOD / 2 - SAMPLE);
      if (scan_out !== 8'h00) begin
        gated_errors++;
        $display("SCAN_SIM ERROR scan_out is %b with test_mode low at %0.3f ns", scan_out, $realtime);
      end
      #(SAMPLE);
      scan_clk = 1'b1;
      #(PERIOD / 2 - SAMPLE);
      if (scan_out !== 8'h00) begin
        gated_errors++;
        $display("SCAN_SIM ERROR scan_out is %b with test_mode low at %0.3f ns", scan_out, $realtime);
      end
      #(SAMPLE);
      scan_clk = 1'b0;
    end
    scan_in = held;
    test_mode = 1'b1;
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      int inverts;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), stages) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts)) begin
        $display("SCAN_SIM ERROR length or inversion of chain %0d not given", chain);
        $finish;
      end
      length[chain] = stages;
      invert[chain] = inverts[0];
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      filled[chain] = -1;
      flushed[chain] = 1'bx;
      arrival[chain] = -1;
    end
    if (!$value$plusargs("margin=%d", margin))
      margin = 16;
    if (!$value$plusargs("stretch=%d", stretch))
      stretch = 64;
    walk_start = margin;
    alternate_start = walk_start + 3 * CHAINS + margin;
    gated_at = alternate_start + longest + margin / 2;
    cycles = alternate_start + stretch + longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SIM ERROR %0d cycles exceed the harness limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++)
      applied[cycle] = pattern(cycle);
    gated_errors = 0;
    gated_ones = 0;

    // Outputs gated while the chains still hold unknown bits.
    #(PERIOD);
    gated_check(4);

    $display("SCAN_SIM SHIFT %0d cycles, walking 1 from cycle %0d, 0011 from cycle %0d for %0d cycles",
             cycles, walk_start, alternate_start, stretch);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Outputs gated twice while the 0011 stretch leaves the chains, two cycles apart, so that
      // every last stage has held a 1 in one of them.
      if (cycle == gated_at || cycle == gated_at + 2) begin
        for (int chain = 0; chain < CHAINS; chain++)
          gated_ones += scan_out[chain] === 1'b1;
        gated_check(3);
      end
      shift(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN_SIM CHAIN %0d length %0d invert %0d filled %0d flushed %b walk %0d checked %0d mismatches %0d unknown %0d first %0d value %b",
               chain, length[chain], invert[chain], filled[chain], flushed[chain], arrival[chain], checked[chain],
               mismatches[chain], unknowns[chain], first_error[chain], first_value[chain]);
    $display("SCAN_SIM GATED errors %0d ones %0d", gated_errors, gated_ones);
    $display("SCAN_SIM DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
