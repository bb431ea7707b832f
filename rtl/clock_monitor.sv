// Presence monitor of one clock source, with the force and mask sequence of its core mux gate.
module clock_monitor #(
  parameter int SEEN_EDGES = 16,
  parameter int LOSS_CYCLES = 8,
  parameter int MASK_WAIT = 3,
  parameter bit LOST_IN_RESET = 1'b0  // reset forces and then masks the source
) (
  input  logic clk,               // the other source
  input  logic reset,
  input  logic source_divided,    // divided copy of the monitored source
  input  logic source_enable,     // gate enable flop in the source domain
  input  logic qualified,         // force and mask reach the gate
  output logic seen,
  output logic force_off,
  output logic unmasked
);

  logic       divided_sync;
  logic       divided_last;
  logic       source_edge;
  logic [3:0] gap;
  logic [4:0] edges;
  logic [1:0] wait_count;
  logic       enable_sync;
  logic       running;
  logic       lost;
  logic       releasing;          // force held after the mask was lifted
  logic [MASK_WAIT-1:0] reset_age;

  // EDGE DETECTION

  sync_2ff divided_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (source_divided),
    .data_out (divided_sync)
  );

  // The gate enable is never reset, so neither is its copy.
  sync_2ff enable_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (source_enable),
    .data_out (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      divided_last <= 1'b0;
    end else begin
      divided_last <= divided_sync;
    end
  end

  assign source_edge = divided_sync ^ divided_last;

  // GAP AND EDGE COUNTERS

  assign lost = gap == 4'(LOSS_CYCLES);
  assign running = edges == 5'(SEEN_EDGES);

  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= 4'd0;
      edges <= 5'd0;
    end else begin
      if (source_edge) begin
        gap <= 4'd0;
      end else if (!lost) begin
        gap <= gap + 4'd1;
      end
      if (lost) begin
        edges <= 5'd0;
      end else if (source_edge && !running) begin
        edges <= edges + 5'd1;
      end
    end
  end

  // FORCE AND MASK SEQUENCE

  // The mask follows the forced enable by MASK_WAIT cycles, so a clock that
  // still runs has closed its gate in a low phase before the mask cuts it.
  // The mask is lifted only after the source has toggled with its gate input
  // forced low, and the force only once the source's own enable flop is low.
  // Both outputs are flops and no step changes both, because the gate and
  // the joining cell take them without a clock of their own.
  // A monitor that takes its source as lost in reset forces the gate at once
  // and masks it once the reset has lasted MASK_WAIT cycles, so that the other
  // source can clock the core through the reset even if this one has stopped
  // with its gate enable high.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[MASK_WAIT-2:0], reset};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      force_off <= LOST_IN_RESET;
      unmasked <= !LOST_IN_RESET || (unmasked && !(&reset_age));
      releasing <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (!force_off) begin
        if (lost) begin
          force_off <= 1'b1;
        end
        releasing <= 1'b0;
        wait_count <= 2'd0;
      end else if (!unmasked) begin
        if (running) begin
          unmasked <= 1'b1;
          releasing <= 1'b1;
        end
      end else if (!releasing) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'(MASK_WAIT - 1)) begin
          unmasked <= 1'b0;
        end
      end else begin
        wait_count <= 2'd0;
        if (lost) begin
          releasing <= 1'b0;
        end else if (!enable_sync || !qualified) begin
          force_off <= 1'b0;
        end
      end
    end
  end

  // Registered, because the qualifier is used beside the gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b0;
    end else begin
      seen <= running && !force_off;
    end
  end

endmodule
