// Behavioural model of the 256x64 single-port SRAM macro fakeram_256x64.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  integer word;

  // An unknown address or write enable may hit any word, so the whole array is lost.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || we_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
        $display("%m: unknown address or write enable at %0t", $time);
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
