// Two-way RAM arbiter with alternating priority between a bus request and the sequencer.
module sequencer_arbiter (
  input  logic clk,
  input  logic reset,
  input  logic bus_request,
  input  logic sequencer_request,
  output logic bus_grant,
  output logic sequencer_grant,
  output logic bus_pending,
  output logic bus_response
);

  logic bus_won_last;

  // On a collision the side that did not win last time is granted.
  assign bus_grant = bus_pending && (!sequencer_request || !bus_won_last);
  assign sequencer_grant = sequencer_request && !bus_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_pending <= 1'b0;
      bus_won_last <= 1'b0;
      bus_response <= 1'b0;
    end
    else begin
      bus_pending <= bus_request || (bus_pending && !bus_grant);
      bus_response <= bus_grant;
      if (bus_grant || sequencer_grant)
        bus_won_last <= bus_grant;
    end
  end

endmodule
