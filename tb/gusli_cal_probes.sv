`timescale 1ns/1ps

// Counts rising edges of one root gate output while the bench asks for it. The probe sits on
// the kit gate cell, so it finds the gates by instance name (fft_clock_gate.icg) both in the RTL
// and in the flattened netlists of the mutant runs. Gate-level simulation turns the cells into
// expressions, and this file is not compiled there.
module gate_edge_probe (
  input logic gated_clk
);
  string name;

  initial begin
    name = $sformatf("%m");
    bench_probes::gate_edges[name] = 0;
  end

  always @(posedge gated_clk)
    if (bench_probes::gate_counting)
      bench_probes::gate_edges[name] = bench_probes::gate_edges[name] + 1;
endmodule

module probes_bound;
  initial bench_probes::bound = 1'b1;
endmodule

// BINDS
// Implicit nets are off, so a bound pin that the cell lacks stops the build.
`default_nettype none
bind ICGx2_ASAP7_75t_SL gate_edge_probe gate_probe (.gated_clk(GCLK));
bind gusli_cal_tb probes_bound probes ();
`default_nettype wire
