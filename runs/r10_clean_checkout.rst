R10: one ``make signoff`` from an empty build folder at commit b825997
======================================================================

R10 repeats R9 at the commit whose build and configuration inputs are those of the landed
release. A fresh clone of commit b825997, its ``build/`` a link to a new, empty folder and HOME an
empty folder, ran one ``make signoff`` at 8 threads. The target builds release 1.0 from synthesis
to GDS and views, then the release 1.1 ECO on release 1.0's routed database, and runs the sign-off
command, the project's own checks and, for release 1.1, the proofs of the loss flags
(``eco/loss_flags``) on each. Neither configuration ran with ``--record``, so each record check
compared the figures with the committed ``runs/signoff.csv``. The clone sat beside the lock
folder, so the lock check ran too. Nothing was resumed, edited or rerun by hand. For its first 70
minutes the release run of release 1.1 (``r10_release_1_1.txt``, 6 threads, on R8's build in
another checkout) ran beside it.

Commits after b825997 change documents and ``runs/`` only.

What ran, in order, with the time at which each stage's log was closed (UTC, 26 and 27
December)::

    20:34  make signoff started               20:35  1_synth (Yosys), 2_floorplan
    20:36  2_pdn                              20:43  3_place
    20:44  3_scan                             20:50  4_cts (fast, then mon and shift)
    21:37  5_route                            22:11  6_eco (shift, mon, fast rounds), 6_clock
    22:22  7_final (leakage recovery)         22:24  GDS, finish
    22:30  views, routed picture              22:32  release 1.1 sources, synthesis
    22:34  eco_plan, e1_netlist, e2_place     23:02  e3_route
    23:33  e4_1_repair (fast)                 23:53  e4_2_repair (mon)
    00:37  e4_repair (shift), 7_final, GDS    00:47  views, routed picture
    00:47  release 1.0: signoff run beside make signoff-checks
    01:25  release 1.1: signoff run beside make signoff-checks, then make check-loss-flags
    02:05  make signoff ended, exit status 0

Release 1.0's build took 116 minutes (R9: 107), the ECO 137 (R9: 119), and the whole target 330
minutes (R9: 296). The sign-off command took 38 minutes on release 1.0 and 40 on release 1.1, each
beside its own checks.

Results (``r10_signoff.txt``)::

    SIGNOFF PASS gusli_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    signoff-checks: PASS          (release 1.0: idle power 12.06% at TT, 13.52% at SS)
    SIGNOFF PASS gusli_cal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  record       21 of 21 items passed
    signoff-checks: PASS          (release 1.1: idle power 12.14% at TT, 13.60% at SS)
    loss_flags: PASS 23 of 23 proofs hold on build/eco/rtl/register_file.sv
    make signoff rc=0 seconds=19810

Each configuration's line of figures is R9's to the last digit, each check has R9's verdict and
item count, and each own check printed R9's result.

What repeated and what did not
------------------------------

Every file that describes the layout came out as in R9, and so as in R7 and R8:

- Release 1.0: ``1_synth.v``, ``7_final.v``, ``7_final.def``, every view (LEF, SDC, the six
  Liberty models), the GDS but for the dates of its 198 library and structure records, and the SPEF
  files but for their date line. The routed picture ``runs/routed.png`` is byte for byte the
  committed one.
- Release 1.1: the patched synthesis, ``7_final.v``, ``7_final.def``, ``scan_chains.txt``, every
  view, and the GDS and SPEF files with the same two exceptions. The DEF written from each
  database after ``e3_route`` is byte for byte R9's. ``runs/eco_routed.png`` is byte for byte the
  committed one. The repair rounds printed the same slack as R9's.

The ``.odb`` databases did not repeat byte for byte. Up to ``4_cts.odb`` they are R9's; from
detailed routing on (``5_2_droute.odb``) they differ in 244 bytes, and by the end in 356 to 638
bytes a database, all in tables of object indices. The DEF, netlist and GDS written from them are
the same, so the layout is, and every figure that the sign-off command and the own checks
read from them came out as in R9. R9 had repeated R7 byte for byte at the same thread count with
nothing beside it; R10 shared the machine with a release run during detailed routing, which is
the likely cause, and was not looked into further.

Figures
-------

The figures of both releases are therefore those of R7 (release 1.0) and R8 (release 1.1), which
R9 gave again: setup at SS +12.0 / +422.2 / +818.3 ps (release 1.0) and +12.0 / +314.3 /
+818.3 ps (release 1.1) in fast / mon / shift, hold at FF +10.6 and +10.0 ps, core skew 67.0 and
67.6 ps, insertion from clk_fast 317.6 and 318.1 ps and from scan_clk 324.9 and 325.4 ps, idle
power 13.52% and 13.60% at SS, SLVT 0.69% of 69,797 and 0.71% of 69,840 cells, and scan chains
of 992 to 999 and 992 to 1,008 flops.

What R10 did not cover
----------------------

R10 ran commit b825997. The commits after it change the README, ``runs/README.rst`` and add run
records (this one, ``r10_signoff.txt`` and ``r10_release_1_1.txt``); none is an input of a build
or of a sign-off configuration. The release run of release 1.1 (``--release``, with its planted
faults) ran at b825997 on R8's build, not on R10's, whose layout files are the same.
