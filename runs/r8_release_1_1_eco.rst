R8: release 1.1, the latched clock-loss flags as a functional ECO
=================================================================

Release 1.1 adds STATUS[11] FAST_LOSS_SEEN, STATUS[12] SAFE_LOSS_SEEN and CTRL[6] LOSS_CLR to
``register_file`` (interface note, Control and status registers). It was made as a functional ECO
on release 1.0's routed database ``build/flow/7_final.odb`` (R7), by the stages of ``eco/eco.mk``,
in this checkout at commit 173df9b, 8 threads. ``rtl/``, ``tb/`` and release 1.0's flow scripts were
not changed, and release 1.0's database was only read.

What changed
------------

The RTL patch (``eco/rtl.patch``) adds a two-bit synchronizer of the monitors' "seen" flags that
resets to "not seen", two arming flops, the two latched flags, a one-cycle ``loss_clear`` pulse from
CTRL[6], and the two bits in the STATUS read. The patched RTL was synthesized with release 1.0's
script (44 s). ``eco/cones.py`` then compared it with release 1.0's synthesis::

    cones: 371 endpoints restructured, 2 of them changed in function
    cones: 22 nodes taken from the database by function
    cones: 2 changed endpoints, 48 new cells (9 flops), 29 released nets reused
    cones: endpoint registers.bus_read_data\[11\]/D
    cones: endpoint registers.bus_read_data\[12\]/D

ABC restructured most of the register file's logic, but z3 proved all but two of the 371
restructured endpoints equal in function, so only ``bus_read_data[11]`` and ``[12]`` get a new cone,
and the nine new flops get theirs. Of the cones' nodes, 29 are released nets of the same structure
or of a proved-equal function, and 48 cells are new (39 gates and the 9 flops as SDFHx1 scan twins).
The 15 cells of the two old cones that lost every load were swept. Release 1.0's base has no spare
cells, so the change places cells and routes on the base layers.

Stages, with the time at which each log was closed (UTC, 26 December)::

    09:21  1_synth of the patched RTL    11:31  eco_plan (2.5 min), e1_netlist, e2_place
    11:57  e3_route (101 nets)           12:22  e4_1_repair (fast: 5 hold buffers)
    12:49  e4_2_repair (mon: 3)          13:16  e4_repair (shift: 2), 7_final
    13:24  netlist, GDS, views, picture

The nine flops joined scan chain 1 as a group behind ``registers.coef_address[7]``, on the same
clock root, so no lock-up latch was added and the chain grew from 999 to 1,008 flops. Each flop
takes the leaf clock net of the nearest register file flop. Placement moved only the new cells
(largest move 3.8 um); every released cell was locked.

The first attempt
-----------------

The first patch shared released nets freely. It put seven new loads on ``_007063_``, the
inverted core reset that one INVx1 drives, and fast mode then missed by 47.8 ps on paths through
that net into ``analysis_unit.spur_power`` (slew 216 ps on the net)::

    eco fast extracted: setup WNS -47.8 ps, TNS -676.2 ps, hold WNS 10.2 ps, TNS 0.0 ps

    9   18.7  215.9  149.9  715.4 v _063490_/Y (INVx1_ASAP7_75t_R)
                                     _007063_ (net)

Fix: a released net takes at most two of the patch's loads, and beyond that the patch gets a
driver of its own (here a private copy of the reset inversion from ``core_reset_sync.reset``). The
patch grew from 40 to 48 cells, and fast setup stayed at +12.0 ps. The same attempt also showed
that the incremental router ignores nets made in an earlier session: the 40 new nets had no wires,
and the repair stage stopped on "36 loaded nets lack parasitics". ``eco/route.tcl`` now makes each
new net again in the routing session and fails if a net of the patch has no wires.

Timing in each mode
-------------------

Each repair round reads parasitics extracted from its input database::

    eco fast extracted: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS -47.0 ps, TNS -47.0 ps
    eco mon extracted: setup WNS 344.1 ps, TNS 0.0 ps, hold WNS -21.3 ps, TNS -21.3 ps
    eco shift extracted: setup WNS 818.3 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps

The hold misses were the first stages of the new synchronizer, whose sources sit on the short
clk_fast and clk_safe trees while the stages sit on the core tree. Release 1.0's own synchronizer
of the same flags has hold buffers for the same reason. Each round repaired on the one database,
and no mode has an ECO of its own.

.. list-table:: Sign-off figures, release 1.0 (R7) and release 1.1 (R8)
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup at SS, fast / mon / shift (ps)
     - +12.0 / +422.2 / +818.3
     - +12.0 / +314.3 / +818.3
   * - Hold at FF, fast / mon / shift (ps)
     - +11.1 / +11.1 / +10.6
     - +10.0 / +10.0 / +10.0
   * - Core skew at SS / FF (ps, ``make check-clocks``)
     - 67.0 / 58.9
     - 67.6 / 59.3
   * - Insertion from clk_fast / scan_clk at SS (ps)
     - 317.6 / 324.9
     - 318.1 / 325.4
   * - Idle share at SS / TT (``make check-power``)
     - 13.52% / 12.06%
     - 13.60% / 12.14%
   * - SLVT share (``make check-vt``)
     - 0.69% of 69,797 cells
     - 0.71% of 69,840 cells
   * - Scan chains (``make check-scan``)
     - 8, 992 to 999 flops
     - 8, 992 to 1,008 flops

Mon setup falls to +314.3 ps on the max-delay bound of a crossing into release 1.0's synchronizer
of the loss flags (``clocks.safe_monitor.seen`` to ``registers.clock_status_synchronizer.meta[0]``),
which now shares its source net with the new synchronizer's hold buffers. The register file's idle
power rises from 0.308 to 0.316 mW, the cost of the nine flops on the ungated core clock.

Worst paths of the ECO database, from the sign-off run's timing reports
(``scripts/worst_paths.py build/signoff/gusli_cal_eco/timing``), with the three largest stage delays::

    fast setup SS: +12.0 ps, lane[1].fft_unit.window_pass$_SDFF_PP0_ to lane[1].fft_unit.arithmetic.partial_high[2][23]$_DFF_P_
          66.0 ps  lane[1].fft_unit.window_pass$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          63.7 ps  _080983_/Y (OA21x2_ASAP7_75t_L)
          59.4 ps  _081333_/Y (XNOR2x2_ASAP7_75t_R)
    fast hold FF: +10.0 ps, registers.loss_seen_synchronizer.data_out[1]$_SDFF_PP0_ to registers.fast_armed$_SDFF_PP0_
          38.5 ps  registers.loss_seen_synchronizer.data_out[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          34.4 ps  clkbuf_leaf_29_clk_core_free5982/Y (BUFx12f_ASAP7_75t_L)
          20.4 ps  clocks.fast_gate.icg/GCLK (ICGx2_ASAP7_75t_SL)
    mon setup SS: +314.3 ps, clocks.safe_monitor.seen$_SDFF_PP0_ to registers.clock_status_synchronizer.meta[0]$_SDFF_PP0_
          85.0 ps  clocks.safe_monitor.seen$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
          41.5 ps  hold6424/Y (BUFx2_ASAP7_75t_R)
          41.5 ps  hold8697/Y (BUFx2_ASAP7_75t_R)
    mon hold FF: +10.0 ps, registers.loss_seen_synchronizer.data_out[1]$_SDFF_PP0_ to registers.fast_armed$_SDFF_PP0_
    shift setup SS: +818.3 ps, apb_presetn to apb_pslverr
          48.9 ps  hold9580/Y (BUFx2_ASAP7_75t_R)
          44.0 ps  clocks.scan_gate.icg/GCLK (ICGx2_ASAP7_75t_SL)
          43.6 ps  clkbuf_0_gclk_lane3/Y (BUFx12f_ASAP7_75t_L)
    shift hold FF: +10.0 ps, registers.loss_seen_synchronizer.data_out[1]$_SDFF_PP0_ to registers.fast_armed$_SDFF_PP0_

The hold paths end at the scan input of ``fast_armed``, the chain link from the flop ahead of it.
Release 1.0's worst paths, from R7's run, are the same in shift setup and fast setup; its worst
hold was ``scan_in[5]`` into ``lane[0].fft_unit.write_data[1][20]`` in shift (+10.6 ps) and
``partial_high[1][23]`` into ``partial_high[1][21]`` of lane 2 in fast and mon (+11.1 ps).

What the ECO kept
-----------------

The sign-off command's frozen check compares the ECO database with release 1.0's::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 9 changes

Ports, pins, pin order and outline are unchanged, no released cell moved, and the clock tree
differs only by the nine new sinks. The goals on the frozen figures were set from the first
patch's size (40 cells, 15 swept, 95 nets routed), before the load limit took it to 48 cells and
101 nets: at most 80 cells added (the patch and one repair buffer a cell), 15 removed, none moved,
and 190 nets rerouted (the patch's nets and as many neighbours again).

.. list-table:: Frozen figures and goals (sign-off command, R8)
   :header-rows: 1

   * - Figure
     - Goal
     - R8
   * - cells_added
     - at most 80
     - 58 (the 48 of the patch and 10 hold buffers)
   * - cells_removed
     - at most 15
     - 15
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - none set
     - 0
   * - nets_rerouted
     - at most 190
     - 177

What was run and what was not
-----------------------------

``signoff run signoff/gusli_cal_eco.toml --record -j 8`` on the ECO database
(``runs/r8_signoff.txt``), which recorded the configuration's figures in ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS gusli_cal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Beside it, ``make signoff-checks`` with the ECO's build (``CHECK_BUILD=build/eco``, the floorplan and
scan targets on ``e2_place.odb``) passed every own check::

    reset_sim rtl: PASS, every output known from 80.0 ns on
    reset_sim netlist: PASS, every output known from 80.0 ns on
    scan_sim: PASS, 8 chains of 992 to 1008 flops shift with the listed length and inversion over 1144 cycles
    vt_share: PASS, SLVT 0.71% of 69840 cells
    idle_power: PASS, 12.14% at TT, 13.60% at SS
    read_views: PASS, 14 views read back

The bench with the patch keeps twelve runs, and the main bench alone covers 99.3% of lines and
98.5% of branches of the patched RTL and catches 96.7% of the 30 mutants and 95.0% of the 20
control mutants. The sign-off command's gate-level runs, all twelve from random start states,
passed on the patched synthesis and on the ECO's final netlist, ``clock_switch`` among them. With
the gate-level bench of the patched synthesis, all twelve runs also passed from all-zero and
all-one starts, and the reset and clk_fast loss runs from two more random draws. Power of the workload at TT is 63.6 mW (63.6 in R7), and the static drop is 2.03%.

Release 1.0's configuration was run without ``--record`` on R7's build
(``runs/r8_release_1_0_compared.txt``), so its record check compared all 21 figures with
``runs/signoff.csv`` and passed: release 1.0's figures are unchanged.

The release run, ``signoff run signoff/gusli_cal_eco.toml --release -j 8`` with the files of
commit 7281870, ran beside the recording run and compared its figures at its end
(``runs/r8_release.txt``)::

    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS gusli_cal_eco: 31 passed; not applicable: antenna, rebuilt, levels

Misses found while testing the bench on damaged copies of the patched RTL: a copy in which
LOSS_CLR wins over a loss reported in the same cycle passed every run, since at the ports it looks
like a report one cycle shorter. A copy that arms SAFE_LOSS_SEEN without waiting for clk_fast
failed the reset_min runs at their late-start step every time, but from random start states only
in 2 of 5 draws. Draws of mutants with ``--seed`` 2, 3 and 4 left survivors in release 1.0's logic,
and seed 4 caught 23 of 30; the default draw caught 30 of 30.

Not run: one ``make signoff`` from a clean checkout that builds release 1.0, then the ECO, and
signs off both. Release 1.0's build took 100 minutes in R7, and the ECO 85 more, so the whole
target did not fit this session beside the ECO's own runs. Its parts were run: release 1.0's
configuration without ``--record`` on R7's build (SIGNOFF PASS, with the record check comparing all
21 figures), release 1.0's own checks on R7's build at commit 7281870 (every one passed, with R7's
figures), and the ECO stages by ``make`` from release 1.0's build.
