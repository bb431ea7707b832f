// Active-low reset port synchronized into an active-high synchronous reset of one domain.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta;

  // The two flops carry no reset of their own. With a port held low they
  // settle to one within two edges from any power-up value.
  always_ff @(posedge clk) begin
    meta <= !reset_n;
    reset <= meta;
  end

endmodule
