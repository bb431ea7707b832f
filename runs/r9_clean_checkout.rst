R9: one ``make signoff`` from an empty build folder through both releases
=========================================================================

R9 is the run that release 1.1 waited for. A fresh clone of commit ea9012b, its ``build/`` a link
to a new, empty folder and HOME an empty folder, ran one ``make signoff`` at 8 threads. The target
builds release 1.0 from synthesis to GDS and views, then the release 1.1 ECO on release 1.0's
routed database, and runs the sign-off command and the project's own checks on each. Neither
configuration ran with ``--record``, so each record check compared the figures with the committed
``runs/signoff.csv``. The clone sat beside the lock folder, so the lock check ran too. Nothing was
resumed, edited or rerun by hand.

What ran, in order, with the time at which each stage's log was closed (UTC, 26 December)::

    14:50  make signoff started, 1_synth (Yosys)
    14:52  2_floorplan, 2_pdn                 14:58  3_place, 3_scan
    15:04  4_cts (fast, then mon and shift)   15:46  5_route
    16:18  6_eco (shift, mon, fast rounds)    16:19  6_clock
    16:29  7_final, GDS, finish               16:37  views, routed picture
    16:38  release 1.1 sources, synthesis     16:41  eco_plan, e1_netlist, e2_place
    17:04  e3_route                           17:31  e4_1_repair (fast)
    17:58  e4_2_repair (mon)                  18:26  e4_repair (shift)
    18:28  7_final, GDS, finish               18:35  views, routed picture
    18:36  release 1.0: signoff run beside make signoff-checks
    19:09  release 1.1: signoff run beside make signoff-checks
    19:46  make signoff ended, exit status 0

Release 1.0's build took 107 minutes (R7: 100) and the ECO 119. The whole target took 296
minutes. The sign-off command took 33 minutes on release 1.0 and 37 on release 1.1, each beside
its own checks.

Results::

    SIGNOFF PASS gusli_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    signoff-checks: PASS          (release 1.0: idle power 12.06% at TT, 13.52% at SS)
    SIGNOFF PASS gusli_cal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  record       21 of 21 items passed
    signoff-checks: PASS          (release 1.1: idle power 12.14% at TT, 13.60% at SS)
    make signoff rc=0 seconds=17768

Both builds repeat the earlier ones. Release 1.0's ``7_final.odb``, ``7_final.v`` and ``1_synth.v``
are byte for byte those of R7, and so are release 1.1's ``7_final.odb``, ``7_final.def``,
``7_final.v``, ``scan_chains.txt`` and every ECO stage's database from ``e1_netlist`` to
``e3_route`` those of R8. The GDS files differ from R7's and R8's only in the dates of their library
and structure records, the SPEF files only in their date line, and the SDC and fast-mode Liberty
views only in the order of equal lines. The routed pictures that the run drew,
``runs/routed.png`` and ``runs/eco_routed.png``, are byte for byte the committed ones, and
``runs/signoff.csv`` was not written. Every figure of both releases is
therefore that of R7 and R8, and the record checks compared 21 figures each.

.. list-table:: Main figures of R9 against R7 and R8
   :header-rows: 1

   * - Figure
     - R9 release 1.0
     - R7
     - R9 release 1.1
     - R8
   * - Setup slack at SS, fast / mon / shift (ps)
     - +12.0 / +422.2 / +818.3
     - same
     - +12.0 / +314.3 / +818.3
     - same
   * - Hold slack at FF, worst (ps)
     - +10.6
     - same
     - +10.0
     - same
   * - Core skew at SS; insertion from clk_fast / scan_clk (ps, own check)
     - 67.0; 317.6 / 324.9
     - same
     - 67.6; 318.1 / 325.4
     - same
   * - Idle share at SS / TT (own check)
     - 13.52% / 12.06%
     - same
     - 13.60% / 12.14%
     - same
   * - SLVT share (own check)
     - 0.69% of 69,797 cells
     - same
     - 0.71% of 69,840 cells
     - same
   * - Scan chains (own check)
     - 8, 992 to 999 flops
     - same
     - 8, 992 to 1,008 flops
     - same

The slack figures are from the slack check of this run, and the worst setup and hold were also
compared by the record check with ``runs/signoff.csv``. The others are from each release's own
checks in this run.

What R9 did not cover
---------------------

R9 ran commit ea9012b. Later commits changed the release 1.1 bench patch (``eco/tb.patch``, checks
for mutants that other draws left alive), added the proofs of the loss flags' rules
(``eco/loss_flags``) to CI and to ``make signoff``, and changed documents. None of these is an
input of either build, since the stamps hash the RTL and scripts that each stage reads. On the
commit with the new bench, the whole release 1.1 configuration ran on R8's database, which R9
shows equal to its own, and gave SIGNOFF PASS with 30 checks and the record matched
(``r9_release_1_1_new_bench.txt``). ``make check-loss-flags`` passed there, and CI passed on a
fresh clone of commit 055543c. A second ``make signoff`` at the last commit was not run, because
it would not have ended inside the session.
