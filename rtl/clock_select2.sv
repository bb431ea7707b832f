// Static scan clock mux on ASAP7 kit cells, for a select that never changes while a clock runs.
module clock_select2 (
  input  logic clk,
  input  logic test_clk,
  input  logic select,          // static test_mode
  output logic selected_clk
);

  logic select_n;

  INVx2_ASAP7_75t_SL select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL ao22 (
    .A1 (clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (selected_clk)
  );

endmodule
