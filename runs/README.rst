Runs
====

Each row is one run of the flow on the full design. Slack is the worst at SS in mode fast unless
the column says otherwise; hold is the worst over all modes and corners that the run timed.
Figures of placed runs use estimated wires and ideal clocks; routed runs use extracted
parasitics and the sign-off command's own timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - P1
     - 60b25a0
     - placement and repair
     - +6.2
     - 0
     - +12.4 at SS; -19.9 at FF (ideal clocks)
     - n/a
     - n/a
     - 62,237 cells, 54.2%
   * - P2
     - 64fb421
     - placement and repair
     - +9.6
     - 0
     - +13.0 at SS; -19.5 at FF (ideal clocks)
     - n/a
     - n/a
     - 63,809 cells, 54.2%
   * - R1
     - 92ec97e
     - routed, GDS, whole sign-off run
     - +15.2
     - 0
     - -21.8 (shift, FF, 3 endpoints)
     - 0
     - 0
     - 69,313 cells, 9,290.7 um2, 58.1%
   * - R2
     - b74c936
     - routed; sign-off on the clocked and routed databases, no ECO
     - +23.1
     - 0
     - -13.2 (shift, FF, 1 endpoint)
     - 0
     - 0
     - 69,583 cells, 9,300.3 um2, 58.1%
   * - R3
     - 086ca0b
     - routed, ECO, GDS, views, whole sign-off run
     - +25.7
     - 0
     - +3.8 (shift, FF)
     - 0
     - 0
     - 69,900 cells, 9,326.4 um2, 58.2%
   * - R4
     - eb2a6ef
     - routed, ECO (shift repaired), GDS, views, whole sign-off run
     - +27.8
     - 0
     - +7.9 (shift, FF)
     - 0
     - 0
     - 69,559 cells, 9,295.9 um2, 58.1%
   * - R5
     - 221b9d2
     - clean checkout, ``make signoff``: routed, ECO, leakage recovery, GDS, views, SIGNOFF PASS
     - +12.0
     - 0
     - +12.8 (every mode, FF)
     - 0
     - 0
     - 69,797 cells, 9,309.8 um2, 58.2%
   * - R6
     - 6ada528
     - R5's clean checkout, ``make signoff``: core tree on LVT, recovery, GDS, views, SIGNOFF PASS and every own check
     - +12.0
     - 0
     - +10.6 (shift, FF)
     - 0
     - 0
     - 69,797 cells, 9,309.8 um2, 58.2%
   * - R7
     - 99f4b54
     - fresh clone, empty build folder, one ``make signoff``: synthesis to GDS and views, SIGNOFF PASS (28, lock included) and every own check
     - +12.0
     - 0
     - +10.6 (shift, FF)
     - 0
     - 0
     - 69,797 cells, 9,309.8 um2, 58.2%
   * - R8A
     - 80848ee
     - release 1.1 ECO on R7's database, first patch (40 cells): routed, repaired in shift and mon, stopped in fast
     - -47.8
     - -676.2
     - -11.9 (shift, FF, before repair)
     - 0
     - 0
     - 40 patch cells on R7's 69,797
   * - R8
     - 173df9b
     - release 1.1 ECO on R7's database (48 cells, 10 hold buffers): routed, repaired in every mode, GDS, views, SIGNOFF PASS (29) and every own check
     - +12.0
     - 0
     - +10.0 (every mode, FF)
     - 0
     - 0
     - 69,840 cells, 9,315.7 um2, 58.2%
   * - R9
     - ea9012b
     - fresh clone, empty build folder, one ``make signoff``: release 1.0 synthesis to GDS and views, release 1.1 ECO, SIGNOFF PASS for both (29 and 30, records compared) and every own check on both
     - +12.0
     - 0
     - +10.0 (release 1.1, every mode, FF)
     - 0
     - 0
     - 69,797 and 69,840 cells, as R7 and R8
   * - R10
     - b825997
     - fresh clone, empty build folder, one ``make signoff`` as R9, with the loss-flag proofs: SIGNOFF PASS for both (29 and 30, records compared) and every own check on both
     - +12.0
     - 0
     - +10.0 (release 1.1, every mode, FF)
     - 0
     - 0
     - 69,797 and 69,840 cells, as R7 and R8
   * - C1
     - 3e6dbbe
     - release 2.0 trial: synthesis, floorplan, placement, scan, spare cells, clock tree, global route
     - +16.5 placed; -5.4 with scan flops; +4.6 after repair at global route (C2)
     - 0 placed; -13.9 with scan flops
     - +1.1 at global route
     - 0
     - n/a
     - 63,574 cells at scan, 63.8% of a 26,163 um2 core
   * - C2
     - 3e6dbbe
     - release 2.0 routed, ECO, recovery, GDS, views, whole sign-off run: 27 pass, static drop fails (VDD 2.62%)
     - +4.8
     - 0
     - +2.6 (shift, FF)
     - 0
     - 0
     - 70,383 cells, 9,392.1 um2, 66.1%
   * - C3
     - 01bef0b
     - release 2.0, fresh clone, empty build folder, one ``make signoff-compact``: SIGNOFF PASS (29, record compared), every own check
     - +5.1
     - 0
     - +2.4 (shift, FF)
     - 0
     - 0
     - 70,383 cells, 9,392.1 um2, 66.1%
   * - R11
     - baaf349
     - releases 1.0 and 1.1 rebuilt from an empty build folder (``make eco-build``), then power and IR with the SRAM estimates
     - not timed
     - not timed
     - not timed
     - not read
     - not checked
     - not counted
   * - C4
     - 33d3aef
     - release 2.0 with the capture change, working checkout, resumed at leakage recovery: sign-off 28 pass and record fails (design changed), recorded, every own check
     - +12.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 70,400 cells, 9,395.1 um2, 66.0%

Records: ``p1_first_placement.rst``, ``r1_first_route.rst``, ``r2_second_route.rst``,
``r3_third_route.rst``, ``r4_fourth_route.rst``, ``r4_ir_corrected_limits.rst``,
``r5_clean_rebuild.rst``, ``r6_clock_lvt.rst``, ``r7_clean_checkout.rst``, ``r8_release_1_1_eco.rst``
(R8A and R8), ``r9_clean_checkout.rst``, ``r10_clean_checkout.rst``. ``r5_signoff.txt`` to
``r10_signoff.txt`` hold the verdict
lines of those sign-off runs and the summary lines of the project's checks.
``r8_release_1_0_compared.txt`` is release 1.0's configuration run without ``--record``,
``r9_release_1_1_new_bench.txt`` release 1.1's configuration with the bench of commit 0968094, and
``r9_mutant_draws.txt`` the other draws of mutants on that bench.
``r10_release_1_1.txt`` is the release run of release 1.1 at commit b825997. Release 2.0's runs
are C1 onwards: ``c1_compact_trial.rst``, ``c2_compact_full.rst``, ``c3_clean_checkout.rst`` with
``c3_signoff.txt``, and ``c3_release.txt``, the release run on C3's build (5 of 8 faults caught).
``c4_capture_change.rst`` is release 2.0 with the capture change, and ``c4_release.txt`` its
release run. ``r11_ir_estimates.rst`` is the static drop of releases 1.0 and 1.1 with the SRAMs at
their estimates, on databases rebuilt at commit baaf349.
