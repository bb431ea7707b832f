R6: core clock tree on LVT, signed off
======================================

R5 met every target but idle power at SS (14.36% against 14%). Its breakdown put 0.81 mW of
the 2.04 mW idle at SS in the ungated branch of the core clock (85 SLVT BUFx12f tree cells that
toggle in every idle cycle) and 0.09 mW in the leakage of the SLVT tree behind the closed root
gates. The LVT BUFx12f has about a quarter less internal energy in the SS library (rise table
0.85 against 1.19) and far less leakage, and the same footprint and pins.

A trial on copies of R5's final database swapped either every core tree buffer below
``core_trunk`` or only the leaves, and measured them with the project's checks:

.. list-table:: Trial on R5's final database, SS unless noted
   :header-rows: 1

   * - Figure
     - R5
     - Whole tree on LVT
     - Leaves on LVT
   * - Idle share at SS / TT
     - 14.36% / 12.50%
     - 13.49% / 12.06%
     - 13.58% / 12.07%
   * - Core skew / insertion, fast (ps)
     - 62.9 / 294.7
     - 67.0 / 317.6
     - 64.9 / 302.4
   * - Setup in fast (ps)
     - +12.0
     - +2.9
     - +5.9

Swapped after leakage recovery, the tree ate the 12 ps that recovery keeps for the difference
against sign-off. The swap was therefore made a stage of its own, ``6_clock``, between the ECO and
leakage recovery (``flow/clock_vt.tcl``), so that recovery sees the slower tree and keeps its
margin. The trunk, the root gates and the free-running tap keep SLVT, so every branch changes at
the same depth::

    clock_vt: 428 of 435 core tree buffers from SLVT to LVT (tree), 0 SLVT buffers above the leaves kept
    recover fast before: setup WNS 21.8 ps at SS, hold WNS 7.8 ps at FF and 29.3 ps at SS, leakage 0.9713 mW at SS, SLVT 15.99% of 69797 cells
    recover fast after: setup WNS 12.0 ps at SS, hold WNS 11.1 ps at FF and 30.1 ps at SS, leakage 0.2545 mW at SS, SLVT 0.69% of 69797 cells

R6 was built in R5's clean checkout, with the two flow files of commit 6ada528 (``flow/backend.mk``
and ``flow/clock_vt.tcl``); every other input of the build is the same as at 6ada528. One
``make signoff`` found the stages up to the ECO current by their content stamps and ran the clock
swap, recovery, final, GDS, views, the sign-off command and the project's checks. Both passed::

    SIGNOFF PASS gusli_cal: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    idle_power: PASS, 12.06% at TT, 13.52% at SS
    signoff-checks: PASS

.. list-table:: R5 and R6
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Idle / busy at SS (mW)
     - 2.037 / 14.189 (14.36%)
     - 1.797 / 13.291 (13.52%)
   * - Idle share at TT
     - 12.50%
     - 12.06%
   * - Ungated core clock branch, idle at SS (mW)
     - 0.811
     - 0.644
   * - Tree behind the closed gates, leakage at SS (mW)
     - 0.094
     - 0.016
   * - Setup at SS, fast / mon / shift (ps)
     - +12.0 / +422.2 / +818.3
     - +12.0 / +422.2 / +818.3
   * - Hold, worst at FF (ps)
     - +12.8
     - +10.6 (shift)
   * - Core skew / insertion from clk_fast, SS (ps)
     - 62.9 / 294.7
     - 67.0 / 317.6
   * - Insertion from scan_clk in shift, SS (ps)
     - 302.0
     - 324.9
   * - Static drop VDD / VSS
     - 2.15% / 2.03%
     - 2.03% / 1.86%
   * - Power at TT, workload (mW)
     - 64.4
     - 63.6
   * - SLVT share
     - 1.28%
     - 0.69%

The margins that are now smallest are core skew (67.0 of 80 ps) and insertion from scan_clk in
shift (324.9 of 350 ps). ``r6_signoff.txt`` holds the verdict lines and the summary lines of the
project's checks. Not run: the release run.

The shift setup figure is that of the worst path (``apb_presetn`` to ``apb_pslverr``). This
record first gave +4,496.9 ps, the worst register endpoint; it was corrected after R7.
