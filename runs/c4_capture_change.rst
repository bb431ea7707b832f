C4: release 2.0 with the capture change
=======================================

C4 lays release 2.0 out again with the capture change in the RTL: a channel that loses the sample
of the capture's first frame start, while another channel wrote it, now has a capture fault. The
change adds a toggle flop on clk_cap and a third bit to the event synchronizer of each capture
unit, and a core-side compare, about 20 flops in all. The IR analysis now adds the whole 2.5 mW
estimate to the microprogram and results RAMs, and the own drop check takes every SRAM at no less
than its estimate.

The bench shows the change at the ports. Its ``capture_fault`` run loses the first frame start's
sample on channel 0, on channel 3, on every channel, and by a full FIFO on channel 2, with a first
frame that carries other samples than the frames around it, so that each channel's kept results
show the frame it started on. On the RTL of commit baaf349 (release 1.0's capture logic) the three
faulting cases fail::

    BENCH FAIL: STATUS.FAULT 40 samples after F, cap_valid 4'b1110 at F is 0x0, expected 0x1

and, with the error limit raised, STEP_COUNT 1 for 2, trims, results, ALARM and FAIL differ in
each. On this RTL the bench passes 19 of 19 runs, and the release 1.1 bench passes too.

What ran
--------

All in the working checkout, ``build/`` a link to a new folder, 8 threads, with the R11 rebuild of
releases 1.0 and 1.1 beside it (8 threads, at lower priority) from 16:57 on (UTC, 27 December)::

    15:52  make VARIANT=compact all started (sources, synthesis, floorplan, grid, placement)
    16:06  scan, spare cells and clock tree done, routing started
    16:49  detailed route done, no violation; timing ECO in shift, mon and fast
    17:08  leakage recovery stopped (below); resumed at that stage twice
    17:53  recovery, GDS, finish, views and picture done
    17:54  make signoff (signoff run without --record beside the own checks), 22 min 53 s
    18:20  make signoff-record, 22 min 40 s
    18:44  signoff run signoff/gusli_cal_compact.toml --release -j 6, 7 of 8 faults caught
    19:37  the same after the weak-leaf fault's change, SIGNOFF PASS

The build's largest process reached 25,420,664 kB (the detailed router). The machine's used
memory, sampled every 30 s, peaked at 44,257 MB at 17:56, when the sign-off run, R11's detailed
route and a drop analysis ran together.

Leakage recovery
----------------

The fast round of recovery that moves cells with 35 ps to spare to RVT left one path under the
12 ps margin, and the step stopped, since none of the round's swaps stood on the path or loaded
its nets. The path runs inside lane 2's FFT arithmetic, and its slack after the round was
+11.56 ps. Its launch and capture clocks part below ``clkbuf_0_gclk_lane2``, and the
reconvergence credit at that point is 31.1 ps, so a change of load on a mid-level clock net that
also drives registers moves the slack without touching the data path. A first fix, which counts
swapped registers on the leaf clock nets of the path's registers and swaps on an input port's net,
did not find the swap. The step now takes such a round back whole, and prints the failing path::

    recover: 1 max paths below 12 ps hold no swapped cell, the round is taken back
    recover: to RVT with 35 ps to spare, 1817 swapped and 1817 of them taken back, setup WNS 12.1 ps
    recover fast after: setup WNS 12.1 ps at SS, hold WNS 10.3 ps at FF and 35.6 ps at SS,
      leakage 0.2600 mW at SS, SLVT 0.53% of 70400 cells

The rounds after it went on as usual. C3 did not meet the case.

Results
-------

Sign-off without ``--record``, before the figures were recorded::

    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1462, recorded as 1442 (within 0.02)
            fail power_mw: 68.547, recorded as 63.541 (within 1.27)
    SIGNOFF FAIL gusli_cal_compact (not signed off): 28 passed; failed: record

The 20 more excepted endpoints are the new synchronizer stages, and the 5 mW are the estimates
added to two SRAMs. Every other check passed. The record run then gave::

    SIGNOFF PASS gusli_cal_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make signoff``)::

    reset_sim rtl: PASS, every output known from 80.0 ns on
    reset_sim netlist: PASS, every output known from 80.0 ns on
    check_floorplan: PASS (build/compact/3_1_global.odb)
    check_floorplan: PASS (build/compact/3_scan.odb)
    scan_sim: PASS, 8 chains of 996 to 1002 flops shift with the listed length and inversion
    clock_report: PASS in every mode at SS and FF
    vt_share: PASS, SLVT 0.53% of 70400 cells
    idle_power: PASS, 12.26% at TT, 13.77% at SS
    read_views: PASS, 14 views read back
    check_spares: PASS (63 groups, 693 cells, worst distance 14.29 um)
    loss_flags: PASS 23 of 23 proofs hold on build/eco/rtl/register_file.sv
    ir_estimate: PASS, worst static drop 1.54% of 0.7 V, at most 2.5%

The drop check ran by hand after the sign-off run, with the commands that ``make signoff`` now
runs after it. Its table::

    power                net   total mW  drop mV  drop %  worst terminal
    power as reported    VDD     63.547    10.80   1.54%  FILLER_80_910 (50.2740, 22.9500)
    power as reported    VSS     63.547     9.18   1.31%  clkbuf_2_1_0_gclk_lane2 (50.3820, 23.2200)
    SRAMs at estimates   VDD     69.273    10.80   1.54%  FILLER_80_910 (50.2740, 22.9500)
    SRAMs at estimates   VSS     69.273     9.18   1.31%  clkbuf_2_1_0_gclk_lane2 (50.3820, 23.2200)

The sign-off analysis, with the estimates added to the microprogram and results RAMs::

    drop/VDD 1.4956 % (at most 2.5), 10.5 mV at clkbuf_2_1_0_gclk_lane2 (50.382, 22.95)
    drop/VSS 1.2477 % (at most 2.5), 8.73 mV at clkbuf_2_1_0_gclk_lane2 (50.382, 23.22)

The worst point is a clock buffer of lane 2, far from the sequencer RAMs at the east end, so
raising them moves the worst drop by less than 0.01 mV. The own check reads 0.05 points above the
sign-off command on VDD and 0.06 on VSS, with the same power.

Worst paths (sign-off report, extracted parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, fast, SS
     - +12.1 ps
     - ``lane[3].fft_unit.arithmetic.factor_p_re[11]`` to a lane 3 FFT register
   * - Setup, mon, SS
     - +421.8 ps
     - ``clocks.safe_monitor.edges[4]`` to ``scan_lockup_0_0/D``
   * - Setup, shift, SS
     - +847.8 ps
     - ``apb_presetn`` to ``apb_pslverr`` under the shift port budgets
   * - Hold, every mode, FF
     - +10.3 ps
     - ``lane[2].fft_unit.arithmetic.partial_high[3][21]`` to a lane 2 FFT register

Global route had no overflow, with a usage of 21.5% (M2 47.7%, M3 40.2%, M4 20.1%, M5 10.2%,
M6 18.8%, M7 0.5%), and detailed route left no violation. The timing ECO added 14 hold buffers in
shift and repaired nothing in mon and fast.

.. list-table:: C4 against C3 (release 2.0 before the capture change)
   :header-rows: 1

   * - Figure
     - C4
     - C3
   * - Synthesized cells, cell area at synthesis
     - 62,377, 8,009.7 um2
     - 7,992.5 um2
   * - Die
     - 186.840 x 144.180 um, 26,939 um2
     - 186.732 x 143.910 um, 26,873 um2
   * - Area left for cells, fill at global placement
     - 16,031 um2, 50.2%
     - 15,967 um2, 50.4%
   * - Placed cells, cell area routed, utilization
     - 70,400, 9,395.1 um2, 66.0%
     - 70,383, 9,392.1 um2, 66.1%
   * - Wire length
     - 365,497 um
     - 361,062 um
   * - Setup at SS, fast / mon / shift
     - +12.1 / +421.8 / +847.8 ps
     - +5.1 / +414.6 / +818.6 ps
   * - Hold at FF, fast and mon / shift
     - +10.3 / +10.3 ps
     - +9.7 / +2.4 ps
   * - Core skew, insertion from clk_fast, clk_safe (mon), scan_clk (shift)
     - 62.5, 316.6, 315.5, 323.2 ps
     - 68.9, 316.1, 311.7, 319.1 ps
   * - Clock slew (sign-off)
     - 28.7 ps
     - 37.7 ps
   * - Idle at SS, TT
     - 13.77%, 12.26%
     - 13.64%, 12.17%
   * - Static drop VDD, VSS (sign-off)
     - 1.50%, 1.25% (two SRAMs at their estimates)
     - 1.30%, 1.02% (every SRAM at the kit's model)
   * - SLVT
     - 0.53% of 70,400
     - 0.80% of 70,383
   * - Coverage, mutants (main bench alone)
     - 99.3%, 98.5%; 96.7%, 95.0%
     - 99.3%, 98.5%; 96.7%, 95.0%

The outline follows the synthesized area at 60%, so the die grew by 66 um2 with the capture
change and stands 61 um2 under the 27,000 um2 limit.

Release run
-----------

The first release run on C4's build (18:44, commit 1f14999) passed every check but the faults,
where it caught 7 of 8::

    FAIL  faults       7 of 8 items passed, 1411 s
            fail clock_weak_leaf: the command exited with 0 and did not print 'above 80 ps in domain clk_core'

The fault puts an RVT BUFx2 in place of the first lane leaf of the core tree. On C3 that gave
81.9 ps, but C4's core skew is 62.5 ps, and the weak leaf raised it to 74.2 ps (latest arrival
328.3 ps against 316.6). Release 2.0's entry now names a hold buffer, HB1xp67, for that leaf
(``FAULT_CELL``), which gives 156.7 ps and 410.8 ps of insertion on a copy of C4's database. The
second release run, at commit b8bb3f0 on the same build, gave (``c4_release.txt``)::

    PASS  faults       8 of 8 items passed, 1418 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gusli_cal_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 49 min 41 s at -j 6, its largest process at 9,156,256 kB.

Not checked
-----------

C4 is not a clean-checkout run. The build was resumed at leakage recovery after its fix, and the
drop check ran by hand after the sign-off run. In the release run, ``capture_fault`` with the new
cases and ``clock_switch`` passed on the RTL and in each of the four gate-level runs on the
synthesized and on the final netlist.
