// Two-flop synchronizer for a level that crosses into the clock domain of clk.
module sync_2ff #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta <= {WIDTH{RESET_VALUE}};
      data_out <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
