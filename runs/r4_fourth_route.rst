R4: denser power grid and the first ECO round that changed the layout
======================================================================

R4 was built from the RTL of the freeze (086ca0b) with the denser grid and ``-nordff`` synthesis
of commit b4e96d3; its ECO stage ran with the scripts of commit eb2a6ef. Placement gave +12.8 ps
of setup slack at SS in fast, global route read -36.5 ps before its repair and +3.9 ps after it,
and detailed routing ended with 0 violations.

The shift round of the ECO stage found a scan hold miss and three clock pins on branch nets::

    eco: 3 clock sinks on branch nets
    eco shift extracted: setup WNS 877.2 ps, TNS 0.0 ps, hold WNS -18.4 ps, TNS -18.4 ps
    eco: registers.coef_write_data\[17\]$_SDFFE_PP0P_ moved from clknet_2_1_0_clk_core_free5872 to clknet_leaf_30_clk_core_free5872
    eco: 17 new or changed cells, 40 nets routed again

Its first detailed route stopped with a pin that had no access point::

    [ERROR DRT-1231] Pin lane\[3\].fft_unit.arithmetic.operand_a_re\[12\]$_DFF_P_/SE does not have access point

The stage now runs pin_access before routing and routes such a pin's net again (commit eb2a6ef).
With that, the round converged from 173 to 0 violations in five passes, and the mon and fast
rounds found their modes met on the extracted layout (fast: setup +27.8 ps, hold +8.2 ps).

The whole sign-off run (``signoff run signoff/gusli_cal.toml -D flow=build/flow3 --record``)
passed slack in every mode and corner, clocks, crossings, electrical, parasitics, power, drc,
lvs, routing, gatesim, equiv, bench, coverage and mutants. The two pending rows of R3 for
crossings and clocks no longer had anything under them, and the run failed them for that; they
were removed after the run. The drop fell from 3.85% to 2.93% and is still over its limit::

    OPEN  ir           fail drop/VDD: 2.9286 % (at most 2.5), 20.5 mV at clkbuf_leaf_31_gclk_lane3 (146.34, 18.63)

The project's own checks on R4: floorplan and scan targets pass; the scan shift simulation passes
on all 8 chains (996 to 998 flops); the clock report passes in fast and mon at SS and FF, with
core skew 77.3 ps and insertion 300.3 ps from clk_fast at SS, and clk_cap skew 27.3 ps; SLVT is
16.82% of 69,559 cells; idle power is 13.03% of full load at TT (17.73% at SS); the reset
simulation passes on the RTL and the synthesized netlist.

What is still open: the drop needs a third attempt. Most of it is the SRAM current of the bottom
row, and the next step is more V5 cuts (wider M6 straps) and M5 straps over the SRAMs at half
pitch. The core skew rose from 61.9 to 77.3 ps when the three clock pins moved to leaf nets,
which is within the 80 ps target with little margin.
