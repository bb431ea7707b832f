R3: third route, first whole sign-off run after the RTL fixes
=============================================================

R3 was built from commit 086ca0b: ON_SAFE formed behind its synchronizers, no scan domain ending
on a first stage, and the clk_fast monitor taking clk_fast as lost in reset. Placement gave
+11.1 ps of setup slack at SS in fast; global route read -40.1 ps before its repair and +3.7 ps
after it. Detailed routing ended with 0 violations. Every ECO round found its mode met on the
extracted layout and passed the database on::

    eco shift extracted: setup WNS 887.4 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps
    eco mon extracted: setup WNS 454.5 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps
    eco fast extracted: setup WNS 25.7 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps

The whole sign-off run (``signoff run signoff/gusli_cal.toml -D flow=build/flow2 --record``)
passed 25 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, slack, electrical,
parasitics, power, drc and lvs, and failed three::

    FAIL  crossings    fail unlisted/fast: 3 crossings with no [[crossing]] entry: clocks.safe_enabled (clk_safe) to registers.clock_status_synchronizer.meta[3] (clk_fast)
                       fail synchroniser/clocks.select_fast: clocks.safe_gate_enable: matches no crossing that an earlier entry has not taken
    FAIL  clocks       fail slew/fast/TT: 108.69 ps (at most 60), registers.coef_write_data[25]$_SDFFE_PP0P_/CLK; 1 of 8001 pins over
    FAIL  ir           fail drop/VDD: 3.8489 % (at most 2.5), 26.9 mV at clkbuf_2_2_0_gclk_lane3 (146.34, 30.51)
    SIGNOFF FAIL gusli_cal (not signed off): 25 passed; failed: crossings, ir, clocks

Diagnosis and fixes:

- The clk_safe gate enable flop is named ``clocks.safe_enabled`` in the netlist since it drives
  the new output of the clock control. The crossing entry now names it (commit 785d317).
- The tree builder left one register on a level-two branch net of the free core clock that
  drives nine leaf buffers over 90 um, with 36.5 fF of wire. The ECO stage now moves such clock
  pins to the nearest leaf net (commit 1657694).
- The drop was that of the old power grid, which R3 still had. R4 carries the denser grid of
  commit b4e96d3.

The project's own checks on R3, run from their scripts: floorplan and scan targets pass, the scan
shift simulation passes on all 8 chains (997 to 1,000 flops each), the clock report passes in
fast and mon at SS and FF (core skew 61.9 ps at SS, insertion 304.3 ps from clk_fast), SLVT is
16.78% of 69,900 cells, and idle power is 12.78% of full load at TT (17.45% at SS). The reset
simulation passes on the RTL and on the synthesized netlist.

.. list-table:: R3 figures from the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack SS, fast / mon / shift
     - +25.7 / +454.5 / +887.4 ps
   * - Hold slack FF, fast and mon / shift
     - +6.5 / +3.8 ps
   * - Power at TT, workload (SRAMs)
     - 98.7 mW (80.3 mW)
   * - Static drop, VDD
     - 3.85%
   * - Coverage, lines / branches
     - 99.3% / 98.5%
   * - Mutants, all / control
     - 96.7% / 95.0%
   * - Cells, cell area, utilization
     - 69,900 placed, 9,326.4 um2, 58.2%
