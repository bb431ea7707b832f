R11: static drop of releases 1.0 and 1.1 with the SRAMs at their estimates
==========================================================================

The sign-off drop analysis of releases 1.0 and 1.1 took the three sequencer SRAMs at about
0.26 mW each, the kit's model with the workload's few accesses a step, against estimates of
1.5 mW (limits RAM, 256x32) and 2.5 mW (microprogram RAM 256x64, results RAM 128x64). R11 measures
both releases again as the requirement asks.

A fresh clone of commit baaf349, with ``build/`` a link to a new, empty folder, ran
``make THREADS=8 eco-build`` at lower priority beside C4: release 1.0's flow to ``7_final.odb``,
then release 1.1's ECO stages on it. It took 2 h 38 min, and its largest process reached
25,290,532 kB. ``runs/eco_routed.png`` came out byte for byte as committed, as in R9 and R10. In
that clone the two configurations then gained the two ``macro_mw`` lines of this commit (the
microprogram and results RAMs' whole 2.5 mW estimates added), and nothing else changed. Then::

    signoff run signoff/gusli_cal.toml --only power,ir -j 4 --out build/r11_ir10
    signoff run signoff/gusli_cal_eco.toml --only power,ir -j 4 --out build/r11_ir11

and the drop check of this commit, ``scripts/ir_estimate.tcl``, on each final database with the
run's instance power and the configuration's feed points. Both passed.

.. list-table:: Static drop, % of 0.7 V
   :header-rows: 1

   * - Analysis
     - Release 1.0, VDD / VSS
     - Release 1.1, VDD / VSS
   * - Sign-off as released (R7, R8), every SRAM at the kit's model
     - 2.03 / 1.86
     - 2.03 / 1.86
   * - Sign-off, microprogram and results RAMs at their estimates added
     - 2.07 / 1.90
     - 2.07 / 1.90
   * - Own check, power as reported by the run above
     - 2.06 / 1.91
     - 2.06 / 1.92
   * - Own check, every SRAM at no less than its estimate
     - 2.18 / 2.01
     - 2.18 / 2.01

The sign-off lines::

    drop/VDD 2.0719 % (at most 2.5), 14.5 mV at clkbuf_2_2_0_gclk_lane3 (146.34, 31.59)
    drop/VSS 1.895 % (at most 2.5), 13.3 mV at clkbuf_leaf_46_clk_core_free5982 (146.34, 4.86)

The own check on release 1.0::

    power                net   total mW  drop mV  drop %  worst terminal
    power as reported    VDD     63.627    14.42   2.06%  clkbuf_leaf_46_clk_core_free5982 (146.3400, 4.5900)
    power as reported    VSS     63.627    13.40   1.91%  clkbuf_leaf_46_clk_core_free5982 (146.3400, 4.8600)
    SRAMs at estimates   VDD     69.353    15.26   2.18%  clkbuf_leaf_46_clk_core_free5982 (146.3400, 4.5900)
    SRAMs at estimates   VSS     69.353    14.06   2.01%  clkbuf_leaf_46_clk_core_free5982 (146.3400, 4.8600)
    ir_estimate: PASS, worst static drop 2.18% of 0.7 V, at most 2.5%

In releases 1.0 and 1.1 the worst point is a clock buffer at the south edge, 43 um west of the
limits RAM (whose corner stands at 189.1, 1.1 um), and the estimates raise it by 0.12 points on
VDD and 0.10 on VSS. It stays under the 2.5% limit on both rails. The own check with the power as reported reads within
0.05 points of the sign-off command.

Not checked: the sign-off command's other checks were not run on R11's databases, which R10 had
signed off at the same build inputs.
