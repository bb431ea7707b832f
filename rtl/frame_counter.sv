// Ungated modulo-512 frame counter on clk_cap and the capture window common to all channels.
module frame_counter (
  input  logic cap_clk,               // ungated clk_cap
  input  logic cap_reset,             // cap_rst_n, clk_cap domain
  input  logic core_reset_cap,        // rst_n, clk_cap domain
  input  logic core_clk,              // ungated clk_core
  input  logic core_reset,
  input  logic arm,
  input  logic capture_done,          // every channel done
  output logic capture_busy,          // core domain
  output logic capture_window,        // clk_cap domain
  output logic frame_start            // clk_cap domain, with the sample in the input registers
);

  logic [8:0] count;

  // CAPTURE WINDOW

  // One synchronizer serves the four channels, so their first frame start
  // after an arm is the same clk_cap sample.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_busy <= 1'b0;
    end else if (arm) begin
      capture_busy <= 1'b1;
    end else if (capture_done) begin
      capture_busy <= 1'b0;
    end
  end

  sync_2ff window_synchronizer (
    .clk      (cap_clk),
    .reset    (core_reset_cap),
    .data_in  (capture_busy),
    .data_out (capture_window)
  );

  // FRAME COUNT

  // The count is 0 for the sample taken at the first edge after the reset
  // synchronizer has released, which is the third edge to see cap_rst_n high.
  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      count <= 9'd0;
      frame_start <= 1'b0;
    end else begin
      count <= count + 9'd1;
      frame_start <= count == 9'd0 && capture_window;
    end
  end

endmodule
