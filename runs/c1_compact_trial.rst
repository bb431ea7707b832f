C1: trial of the compact outline to global route
=================================================

Release 2.0 lays out release 1.1's function again at 60% starting utilization. Before any
detailed routing we took it through synthesis, floorplan, placement, scan, spare cells, the clock
tree and global route, with the flow of commit 3e6dbbe, at 8 threads. Synthesis is release 1.1's
(7,992.5 um2 of cells, 7,734.7 um2 of SRAM).

The outline came out at 184.572 x 141.750 um of core and 186.732 x 143.910 um of die, 26,872.6 um2,
11.6% less than release 1.0's 30,389 um2 and within the 27,000 um2 limit::

    core 184.572 x 141.750 um, die 186.732 x 143.910 um
    cells 7992.5 um2, macros 7734.7 um2, utilization 60.1%
    area left for cells 15966.9 um2, synthesized cells fill 50.1% of it, lane gap 20.41 um

The banks of a lane now stand back to back 1.08 um apart, and the SRAM sides without pins keep a
1 um halo, so the area left for cells is 15,967 um2 (release 1.0: 17,933 um2 by the same count).

.. list-table:: Floorplan check on the trial
   :header-rows: 1

   * - Database
     - Utilization (band)
     - Fill of the area left for cells (limit)
   * - 2_floorplan
     - 60.80% (57 to 63)
     - 50.06% (53)
   * - 3_1_global
     - 61.01% (57 to 63)
     - 50.40% (53)
   * - 3_scan, with 70 spare groups
     - 63.89% (57 to 68)
     - 55.12% (62)

Release 1.0 fills 44.89% of its area left for cells at global placement and 48.48% at scan.

Timing
------

Placed timing at SS, with 5% OCV and the constraints' uncertainty, ideal clocks and estimated
wires. The same report script ran on release 1.0's databases for comparison. The rows "with scan
flops" time the database after the scan swap, stitching and spare cells.

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - Database
     - fast, 2.0
     - fast, 1.0
     - mon, 2.0
     - mon, 1.0
     - shift, 2.0
     - shift, 1.0
   * - placed (3_place)
     - +16.5
     - +8.6
     - +820.9
     - +807.5
     - +1106.4
     - +1104.3
   * - with scan flops (3_scan)
     - -5.4 (5 endpoints, TNS -13.9)
     - -15.7 (TNS -114.1)
     - +441.7
     - +448.8
     - +976.0
     - +986.2

The worst placed paths are release 1.0's: the coefficient and ``window_pass`` registers of lanes
2 and 3 into the butterfly's partial products, for example::

    -5.4 lane[3].fft_unit.arithmetic.coefficient_stage[1]  -> lane[3].fft_unit.arithmetic.partial_low[1][23]
    -5.3 lane[3].fft_unit.window_pass                      -> lane[3].fft_unit.arithmetic.partial_high[0][20]

In mon the worst path ends on a lock-up latch of the scan chains, and in shift on the scan path.
The clock stage repairs these, and it did (its first round started from -29.7 ps with propagated
clocks and ended at +6.4 ps). It inserted 3,013 hold buffers, against 3,356 in release 1.0.

Global route
------------

Global route finished with no overflow after one extra iteration::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              346304        167327           48.32%             0 /  0 /  0
    M3              521864        208764           40.00%             0 /  0 /  0
    M4              504762         98904           19.59%             0 /  0 /  0
    M5              550542         54298            9.86%             0 /  0 /  0
    M6              495226         93239           18.83%             0 /  0 /  0
    M7              504040          1862            0.37%             0 /  0 /  0
    Total          2922738        624394           21.36%             0 /  0 /  0
    Total wirelength: 476329 um

Release 1.0 used 19.29% (M2 43.44%, M3 36.29%) with 497,175 um of wire. Setup on global-route
parasitics, before the repair that the routing stage makes there, was -42.4 ps (TNS -871.1 ps) in
fast at SS, against -36.9 ps (TNS -751.9 ps) in release 1.0, whose repair took it to +4.0 ps.
Hold was +1.1 ps in both.

The picture of the placed trial is ``compact_placed.png``. Cells fill the area between the bank
rows evenly, with small gaps at the south-east corner near the APB pins and along the west edge.

Decision
--------

No overflow and placed slack at or above release 1.0's, so the full run went ahead (C2). One
change was made first. The trial's spare stage made 70 groups of 13 cells and a tie (910 cells,
1.43% of the cells at scan), because the grid came out one column wider than needed (184.57 um
over a 20.51 um pitch is 9.0007 columns). The full run uses a reach of 14.6 um (9 by 7 groups) and
10 cells and a tie per group, 693 cells, about 1% of the cells after the clock tree.

Not in this run: detailed routing, extraction and the sign-off command. IR drop was not analysed.
