P1: first placement at 900 MHz
==============================

The first synthesis of the whole RTL gave 62,139 cells and 7,988 flops (7,753 um2 of cells and
7,735 um2 of SRAM), against 37,000 cells in the plan's estimate. Cell area is within 5% of the
plan's 7,400 um2, so the outline came out near the planned size, 194.9 x 149.9 um at 53.0%.
The count is higher because the four lanes map to about 8,750 cells each (the plan assumed
5,500): the window pass needs four real multipliers a cycle, and Booth multipliers with
Kogge-Stone carries were chosen over the kit's full-adder chains to meet the clock. The analysis
unit holds its results twice (pending and published) and came to 8,000 cells. The plan's size is
corrected to these figures; nothing was padded or cut.

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - Unit
     - Cells
   * - fft_lane (each of four)
     - 8,734 to 8,762
   * - analysis
     - 8,004
   * - sequencer
     - 4,681
   * - capture (each of four)
     - 2,374
   * - register_file
     - 2,108
   * - fft_control
     - 1,520
   * - apb_regs
     - 678
   * - stepper, clock_control, frame_counter, synchronizers, gates
     - 674

Placement and repair closed fast at SS with ideal clocks::

    stage place, mode fast, corners SS
    setup WNS 6.2 ps, TNS 0.0 ps
    hold WNS 12.4 ps, TNS 0.0 ps
    utilization 54.2% of 29203.7 um2 core, 62237 cells without taps and macros

The worst path ran from the ``window_pass`` flop of fft_control to the multiplier selects of all
four lanes (+9.6 ps in P2). The RTL was changed so that each lane registers the pass kind, a level
that only changes between passes (commit 258774a), before the back end ran. Hold at FF (-19.9 ps,
357 endpoints) was left to the clock-tree stage. Scan flops, the clock tree and routing were not
in these runs.
