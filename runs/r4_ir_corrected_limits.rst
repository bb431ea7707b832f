R4 drop with the corrected SRAM power
=====================================

The limits used to add the specification's SRAM estimates (1.5 mW per 256x32, 2.5 mW per 256x64
and 128x64) on top of the kit's own SRAM model, which already draws about 2.55 mW a macro when
clocked every cycle at 900 MHz. The drop of R4 was therefore computed on about 80 mW of SRAM
current. The limits now add nothing and the kit's model alone stands. The limit of 2.5% per rail
is unchanged.

We ran the IR check again on R4's database (commit eb2a6ef) with the new limits and nothing
else changed::

    signoff run signoff/gusli_cal.toml -D flow=build/flow3 --only ir -j 4 --out build/ir_r4_newlimits

    Worstcase IR drop: 1.48e-02 V
    Percentage drop  : 2.12 %            (VDD)
    Worstcase IR drop: 1.28e-02 V
    Percentage drop  : 1.82 %            (VSS)

.. list-table:: R4 static drop before and after the change of limits
   :header-rows: 1

   * - Rail
     - SRAM power added to the model
     - Worst drop
     - Where
   * - VDD
     - estimates added
     - 2.93% (20.5 mV)
     - clkbuf_leaf_31_gclk_lane3 (146.34, 18.63)
   * - VDD
     - none
     - 2.12% (14.8 mV)
     - clkload100 (146.23, 30.51)
   * - VSS
     - estimates added
     - within 2.5%
     -
   * - VSS
     - none
     - 1.82% (12.8 mV)
     - clkbuf_2_2_0_gclk_lane3 (146.34, 30.24)

The worst point is still under the bottom SRAM row of lane 3, between banks 2 and 3. Both rails
are now within the limit on R4, so the pending row for the drop was removed and no third grid
attempt was made.

Each SRAM's power below is taken from the run's ``power/instances.tsv`` (the workload's busy
window at TT). The drop is the worst node within 5 um of the macro's outline, from the run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

.. list-table:: SRAM power against the specification's estimates
   :header-rows: 1

   * - Instance
     - Macro
     - Power (mW)
     - Estimate (mW)
     - VDD drop (%)
     - VSS drop (%)
   * - ``fft.twiddle_memory.macro``
     - fakeram7_256x32
     - 2.55
     - 1.5
     - 1.44
     - 1.18
   * - ``fft.window_memory.macro``
     - fakeram7_256x32
     - 2.55
     - 1.5
     - 1.50
     - 1.29
   * - ``lane[0].fft_unit.banks[0].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.36
     - 1.32
   * - ``lane[0].fft_unit.banks[1].memory.macro``
     - fakeram7_256x32
     - 2.55
     - 1.5
     - 1.42
     - 1.33
   * - ``lane[0].fft_unit.banks[2].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.50
     - 1.30
   * - ``lane[0].fft_unit.banks[3].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.37
     - 1.22
   * - ``lane[1].fft_unit.banks[0].memory.macro``
     - fakeram7_256x32
     - 2.57
     - 1.5
     - 1.60
     - 1.51
   * - ``lane[1].fft_unit.banks[1].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.50
     - 1.50
   * - ``lane[1].fft_unit.banks[2].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.41
     - 1.26
   * - ``lane[1].fft_unit.banks[3].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.63
     - 1.59
   * - ``lane[2].fft_unit.banks[0].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.82
     - 1.41
   * - ``lane[2].fft_unit.banks[1].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.84
     - 1.47
   * - ``lane[2].fft_unit.banks[2].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 2.02
     - 1.56
   * - ``lane[2].fft_unit.banks[3].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.95
     - 1.52
   * - ``lane[3].fft_unit.banks[0].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.93
     - 1.46
   * - ``lane[3].fft_unit.banks[1].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 1.88
     - 1.54
   * - ``lane[3].fft_unit.banks[2].memory.macro``
     - fakeram7_256x32
     - 2.55
     - 1.5
     - 1.81
     - 1.46
   * - ``lane[3].fft_unit.banks[3].memory.macro``
     - fakeram7_256x32
     - 2.56
     - 1.5
     - 2.12
     - 1.82
   * - ``sequencer_unit.limits_ram.macro``
     - fakeram7_256x32
     - 0.26
     - 1.5
     - 1.19
     - 0.95
   * - ``sequencer_unit.microprogram_ram.macro``
     - fakeram_256x64
     - 0.26
     - 2.5
     - 0.94
     - 0.91
   * - ``sequencer_unit.results_ram.macro``
     - fakeram7_128x64
     - 0.26
     - 2.5
     - 0.97
     - 0.88

The 18 FFT and coefficient memories are read or written every cycle in the busy window and draw
2.55 to 2.57 mW, above the 1.5 mW estimate. The three sequencer memories (limits, microprogram
and results) are accessed only a few times a step, and draw 0.26 mW each, well below their
estimates of 1.5, 2.5 and 2.5 mW. Most of that is the model's leakage of 0.13 mW. The drop
around them is 0.9 to 1.2%, the lowest on the die. If they were clocked every cycle they would
draw about 2.55 mW each, at or above the estimates, and the drop there would approach that of the
coefficient memories (about 1.5%). The analysis is static and rests on the kit's typical-only
SRAM model, so these figures are estimates.
