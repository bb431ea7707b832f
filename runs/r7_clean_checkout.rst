R7: one ``make signoff`` from an empty build folder
====================================================

R5 and R6 were built in a checkout whose build folder already held earlier stages, and
``make signoff`` there redid only the stages whose input hashes had changed. R7 is the run that
the closure asks for: a fresh clone of commit 99f4b54, its ``build/`` a link to a new, empty folder,
and one ``make signoff`` at 8 threads. The clone sat beside the lock folder, so the lock check ran
too. Nothing was resumed, edited or rerun by hand.

What ran, in order, with the time at which each stage's log was closed (UTC, 26 December)::

    01:10  make signoff started
    01:11  1_synth (Yosys)            01:12  2_floorplan, 2_pdn
    01:18  3_place, 3_scan            01:24  4_cts (fast, then mon and shift repair)
    02:04  5_route                    02:34  6_eco (shift, mon, fast rounds)
    02:34  6_clock                    02:43  7_final (leakage recovery in fast, mon, shift)
    02:44  7_final.gds, finish        02:50  views (fast and mon at SS, TT, FF), routed picture
    03:19  signoff run, -j 8, --record
    03:46  make signoff-checks (3_1_global built for the floorplan check), exit status 0

Synthesis to GDS and views took 100 minutes, the sign-off command 28 and the project's checks 27;
the whole target 155 min 45 s.

Result::

    SIGNOFF PASS gusli_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    idle_power: PASS, 12.06% at TT, 13.52% at SS
    read_views: PASS, 14 views read back
    signoff-checks: PASS

Every figure equals R6's to the last digit, and so does the routed picture: the ``runs/signoff.csv``
that this run recorded and ``runs/routed.png`` that it drew are byte for byte the committed ones.
The flow repeats exactly at a fixed thread count.

.. list-table:: Main figures of R7 (sign-off command unless noted)
   :header-rows: 1

   * - Figure
     - R7
   * - Setup slack at SS, fast / mon / shift (ps)
     - +12.0 / +422.2 / +818.3
   * - Hold slack, worst (ps)
     - +10.6 (shift, FF); +11.1 fast and mon at FF
   * - Core skew, SS; insertion from clk_fast / scan_clk (ps, ``make check-clocks``)
     - 67.0; 317.6 / 324.9
   * - Static drop, VDD / VSS
     - 2.03% / 1.86%
   * - Power, workload at TT
     - 63.6 mW
   * - Idle share at SS / TT (``make check-power``)
     - 13.52% / 12.06%
   * - SLVT share (``make check-vt``)
     - 0.69% of 69,797 cells
   * - Die, utilization
     - 198.5 x 153.1 um, 30,389 um2; 58.2% of the core
   * - Coverage, lines / branches
     - 99.3% / 98.5%
   * - Mutants, 30 / 20 control
     - 100% / 100%
   * - FFT, start to done seen
     - 2,633 cycles
   * - Scan (``make check-scan``)
     - 8 chains, 992 to 999 flops, all flush

The shift figure is that of the worst path, which runs from the reset input ``apb_presetn`` to
the output ``apb_pslverr`` under the port budgets of shift (4.0 ns in, 4.5 ns out of 10 ns). The
R5 and R6 records first gave +4,496.9 ps there, which is the worst register endpoint
(``apb.acknowledge_synchronizer.meta``); their shift figure is corrected to +818.3 ps.


The hand-off views, read back by ``make check-views`` (``scripts/read_views.tcl``) with the kit's LEF
and Liberty and the SRAM views::

    read_views: ok   7_final.v: 69818 instances, 21 SRAMs, 300 ports, every cell linked
    read_views: ok   gusli_cal.lef: 198.504 x 153.090 um, 300 signal pins, VDD and VSS on M9, 15 obstructions
    read_views: ok   gusli_cal_fast_SS.lib: library gusli_cal_fast_SS, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_fast_TT.lib: library gusli_cal_fast_TT, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_fast_FF.lib: library gusli_cal_fast_FF, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_mon_SS.lib: library gusli_cal_mon_SS, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_mon_TT.lib: library gusli_cal_mon_TT, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_mon_FF.lib: library gusli_cal_mon_FF, cell gusli_cal, 302 pins, 477 timing arc sets
    read_views: ok   gusli_cal_SS.spef: every loaded net annotated, 145 drivers without a load and without parasitics
    read_views: ok   gusli_cal_TT.spef: every loaded net annotated, 145 drivers without a load and without parasitics
    read_views: ok   gusli_cal_FF.spef: every loaded net annotated, 145 drivers without a load and without parasitics
    read_views: ok   gusli_cal_fast.sdc: clocks clk_fast, clk_safe, clk_cap, pclk, scan_clk
    read_views: ok   gusli_cal_mon.sdc: clocks clk_fast, clk_safe, clk_cap, pclk, scan_clk
    read_views: ok   gusli_cal_shift.sdc: clocks scan_clk
    read_views: PASS, 14 views read back

``r7_signoff.txt`` holds the verdict lines and the summary lines of the project's checks.

Release run
-----------

The clean checkout was then updated to df023d7, whose commits after 99f4b54 change documents,
the [[fault]] entries, their scripts under ``tests/faults`` and the self-test only. ``make`` on the
sign-off target's inputs (``7_final.gds``, the views, the routed picture) checked the content
stamps in 4 s and ran no stage. ``signoff run signoff/gusli_cal.toml --release -j 8`` took 35
minutes and passed, with five faults (reset, floorplan, scan, SLVT share, views)::

    PASS  faults       5 of 5 items passed, 186 s
    SIGNOFF PASS gusli_cal: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two faults were then added for the clock report (one leaf buffer of the core tree an RVT BUFx2,
skew 82.1 ps against 80) and for idle power (every cell on SLVT, 28.45% at SS against 14%). A
damage that ties the FFT root gate's enable high was tried for idle power first; the power report
refuses it, since the moved pin has no extracted parasitics, so it was not kept. The checkout was
updated to a4a05fa, ``make`` again ran no stage, and the release run took 61 minutes::

    PASS  mutants      2 of 2 items passed
    PASS  faults       7 of 7 items passed, 1599 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gusli_cal: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.0 is a4a05fa. At the release the white-box probe bench does not count: the main bench
alone covers 99.3% of lines and 98.5% of branches and catches 96.7% and 95.0% of the mutants, with
survivors 16 (the FFT clock gate's enable stuck at 1) and 90 (``coefficient_pending`` never
cleared). ``clock_switch`` passed on the RTL and on the synthesized and final netlists.
``r7_release.txt`` holds the verdict lines and these items of the a4a05fa run. CI (``bash .ci/run``
on a fresh clone of df023d7, empty HOME, 4 threads) ran beside the first release run and passed 6
of 6 in 19 minutes.
