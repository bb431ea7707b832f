// Core clock mux of three gated sources, clock presence monitors and scan clock muxes.
module clock_control (
  input  logic clk_fast,
  input  logic clk_safe,
  input  logic scan_clk,
  input  logic clk_cap,
  input  logic pclk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic mon_req,
  input  logic monitor_mode,      // CTRL.MON, core domain
  output logic clk_core,
  output logic cap_clock,
  output logic apb_clock,
  output logic mon_ack,           // clk_safe domain flop
  output logic safe_enabled,      // clk_safe domain
  output logic safe_mask_open,    // clk_fast domain
  output logic fast_lost,         // clk_safe domain
  output logic safe_lost          // clk_fast domain
);

  logic       fast_clock;         // clk_fast domain after the scan mux
  logic       safe_clock;         // clk_safe domain after the scan mux
  logic       fast_reset;
  logic       safe_reset;

  logic       select_fast;        // request, clk_safe domain
  logic       select_fast_sync;
  logic       mon_req_sync;
  logic       monitor_mode_sync;

  logic       fast_gate_enable;   // clk_fast domain, never reset
  logic       safe_gate_enable;   // clk_safe domain, never reset
  logic       fast_enable_sync;
  logic       safe_enable_sync;

  logic [2:0] fast_divider;
  logic       safe_divider;
  logic       fast_seen;
  logic       fast_force;
  logic       fast_unmasked;
  logic       safe_seen;
  logic       safe_force;
  logic       safe_unmasked;
  logic       fast_seen_sync;
  logic       fast_force_sync;
  logic       safe_force_sync;
  logic       safe_lost_qualified;
  logic       safe_unmasked_sync;

  logic       fast_gate_input;
  logic       safe_gate_input;
  logic       safe_unmasked_qualified;
  logic       fast_gated;
  logic       safe_gated;
  logic       scan_gated;

  // SCAN CLOCK MUXES

  clock_select2 fast_scan_mux (
    .clk          (clk_fast),
    .test_clk     (scan_clk),
    .select       (test_mode),
    .selected_clk (fast_clock)
  );

  clock_select2 safe_scan_mux (
    .clk          (clk_safe),
    .test_clk     (scan_clk),
    .select       (test_mode),
    .selected_clk (safe_clock)
  );

  clock_select2 cap_scan_mux (
    .clk          (clk_cap),
    .test_clk     (scan_clk),
    .select       (test_mode),
    .selected_clk (cap_clock)
  );

  clock_select2 apb_scan_mux (
    .clk          (pclk),
    .test_clk     (scan_clk),
    .select       (test_mode),
    .selected_clk (apb_clock)
  );

  // RESETS

  reset_sync fast_reset_sync (
    .clk     (fast_clock),
    .reset_n (rst_n),
    .reset   (fast_reset)
  );

  reset_sync safe_reset_sync (
    .clk     (safe_clock),
    .reset_n (rst_n),
    .reset   (safe_reset)
  );

  // CLK_SAFE DOMAIN

  sync_2ff mon_req_synchronizer (
    .clk      (safe_clock),
    .reset    (safe_reset),
    .data_in  (mon_req),
    .data_out (mon_req_sync)
  );

  sync_2ff monitor_mode_synchronizer (
    .clk      (safe_clock),
    .reset    (safe_reset),
    .data_in  (monitor_mode),
    .data_out (monitor_mode_sync)
  );

  sync_2ff fast_enable_synchronizer (
    .clk      (safe_clock),
    .reset    (1'b0),
    .data_in  (fast_gate_enable),
    .data_out (fast_enable_sync)
  );

  sync_2ff safe_force_synchronizer (
    .clk      (safe_clock),
    .reset    (1'b0),
    .data_in  (safe_force),
    .data_out (safe_force_sync)
  );

  sync_2ff safe_mask_synchronizer (
    .clk      (safe_clock),
    .reset    (safe_reset),
    .data_in  (safe_unmasked),
    .data_out (safe_unmasked_sync)
  );

  always_ff @(posedge safe_clock) begin
    if (safe_reset) begin
      safe_divider <= 1'b0;
    end else begin
      safe_divider <= !safe_divider;
    end
  end

  clock_monitor #(
    .SEEN_EDGES    (16),
    .LOST_IN_RESET (1'b1)
  ) fast_monitor (
    .clk            (safe_clock),
    .reset          (safe_reset),
    .source_divided (fast_divider[2]),
    .source_enable  (fast_gate_enable),
    .qualified      (1'b1),
    .seen           (fast_seen),
    .force_off      (fast_force),
    .unmasked       (fast_unmasked)
  );

  // Select request, the only state that rst_n clears
  always_ff @(posedge safe_clock) begin
    if (safe_reset) begin
      select_fast <= 1'b0;
    end else begin
      select_fast <= fast_seen && !mon_req_sync && !monitor_mode_sync;
    end
  end

  // The gate enables carry no reset. They change only through the
  // break-before-make handshake, so that rst_n never opens a second gate
  // while the first still runs.
  always_ff @(posedge safe_clock) begin
    safe_gate_enable <= !select_fast && (!fast_enable_sync || !fast_unmasked) && !(safe_force_sync && fast_seen);
  end

  // The acknowledge is a single flop, because a receiver's synchronizer could
  // take a glitch of the two-domain level as an acknowledge.
  always_ff @(posedge safe_clock) begin
    mon_ack <= safe_gate_enable && (safe_unmasked_sync || !fast_seen);
  end

  assign safe_enabled = safe_gate_enable;
  assign fast_lost = !fast_seen;

  // CLK_FAST DOMAIN

  sync_2ff select_synchronizer (
    .clk      (fast_clock),
    .reset    (fast_reset),
    .data_in  (select_fast),
    .data_out (select_fast_sync)
  );

  sync_2ff fast_seen_synchronizer (
    .clk      (fast_clock),
    .reset    (fast_reset),
    .data_in  (fast_seen),
    .data_out (fast_seen_sync)
  );

  sync_2ff safe_enable_synchronizer (
    .clk      (fast_clock),
    .reset    (1'b0),
    .data_in  (safe_gate_enable),
    .data_out (safe_enable_sync)
  );

  sync_2ff fast_force_synchronizer (
    .clk      (fast_clock),
    .reset    (1'b0),
    .data_in  (fast_force),
    .data_out (fast_force_sync)
  );

  always_ff @(posedge fast_clock) begin
    if (fast_reset) begin
      fast_divider <= 3'd0;
    end else begin
      fast_divider <= fast_divider + 3'd1;
    end
  end

  // The loss flag of clk_safe acts only while clk_safe's own monitor has
  // seen clk_fast running since rst_n. Flops of this domain are random when
  // clk_fast starts after a reset that it missed, and must not stop the core.
  clock_monitor #(
    .SEEN_EDGES (8)
  ) safe_monitor (
    .clk            (fast_clock),
    .reset          (fast_reset),
    .source_divided (safe_divider),
    .source_enable  (safe_gate_enable),
    .qualified      (fast_seen_sync),
    .seen           (safe_seen),
    .force_off      (safe_force),
    .unmasked       (safe_unmasked)
  );

  assign safe_lost_qualified = !safe_unmasked && fast_seen_sync;

  always_ff @(posedge fast_clock) begin
    fast_gate_enable <= (select_fast_sync || safe_lost_qualified) && (!safe_enable_sync || safe_lost_qualified) && !fast_force_sync;
  end

  assign safe_lost = !safe_seen;
  assign safe_mask_open = safe_unmasked;

  // CORE CLOCK MUX

  // The forces act on the gate inputs without a clock of their own,
  // because the source they stop may have stopped itself. A monitor forces
  // only after eight cycles without an edge. The safe mask is qualified here
  // by the clk_safe-domain flop fast_seen, so that a clk_fast domain that was
  // never reset cannot mask the core clock.
  assign fast_gate_input = fast_gate_enable && !fast_force && !test_mode;
  assign safe_gate_input = safe_gate_enable && !(safe_force && fast_seen) && !test_mode;
  assign safe_unmasked_qualified = safe_unmasked || !fast_seen;

  clock_gate fast_gate (
    .clk         (clk_fast),
    .enable      (fast_gate_input),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  clock_gate safe_gate (
    .clk         (clk_safe),
    .enable      (safe_gate_input),
    .test_enable (1'b0),
    .gated_clk   (safe_gated)
  );

  clock_gate scan_gate (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  clock_join core_join (
    .fast_clock    (fast_gated),
    .fast_unmasked (fast_unmasked),
    .safe_clock    (safe_gated),
    .safe_unmasked (safe_unmasked_qualified),
    .scan_clock    (scan_gated),
    .core_clock    (clk_core)
  );

  // ENABLE CHECK

`ifndef SYNTHESIS
  logic fast_open;
  logic safe_open;
  logic [4:0] settle_count;

  assign fast_open = fast_gate_input && fast_unmasked;
  assign safe_open = safe_gate_input && safe_unmasked_qualified;

  // Armed 32 clk_safe cycles after rst_n, since enables start from any value.
  always_ff @(posedge safe_clock) begin
    if (safe_reset) begin
      settle_count <= 5'd0;
    end else if (settle_count != 5'd31) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always @(posedge safe_clock) begin
    if (!test_mode && settle_count == 5'd31) begin
      assert (!(fast_open && safe_open)) else $error("clock_control: fast and safe gates open together");
    end
  end

  always @(posedge fast_clock) begin
    if (!test_mode && settle_count == 5'd31) begin
      assert (!(fast_open && safe_open)) else $error("clock_control: fast and safe gates open together");
    end
  end
`endif

endmodule
