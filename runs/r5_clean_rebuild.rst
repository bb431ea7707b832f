R5: leakage recovery, the mon_ack flop and a rebuild from a clean checkout
=========================================================================

R5 is the first run with the stages named in order (``5_route``, ``6_eco``, ``7_final``) and the
new leakage recovery stage. Its RTL is the freeze plus the single-flop ``mon_ack`` (86a54e9). It
was built twice with the same inputs:

- a development build in ``build/flow`` of the working checkout, stage by stage while the ECO,
  recovery and view scripts were written, and
- a rebuild in a fresh clone with ``build/`` linked to an empty folder. The clone was made at
  27a35d9 and built to ``5_route`` with ``make build/flow/5_route.odb``. It was then updated to
  221b9d2, where no input of synthesis to routing had changed, and ``make signoff`` was run
  once. It found the stages up to routing current by their content stamps and ran the ECO,
  recovery, final, GDS, views, the sign-off command (``-j 8 --record``) and the project's checks.

Both builds gave the same logs stage for stage (placement, clock tree, routing with 0 violations,
the same ECO moves and the same recovery counts), as the pinned thread count should.

Clock tree
----------

The tree stage takes a clock net's dummy loads (CKINVDC) as neither sinks nor leaves. In R4 a
dummy load made a level-2 branch look like a leaf net, the SRAM buffer of lane 1 bank 0 was hung
on its parent, and that SRAM was the earliest core sink at 223.0 ps. The core skew of R4 was
77.1 ps before its ECO and 77.3 ps after it, so the three ECO sink moves had not set it. The ECO
now moves a sink from a branch net to the leaf on that branch whose sinks arrive closest to the
sink's own arrival::

    eco: lane\[0\].capture_unit.entry_data\[31\]$_SDFF_PP0_ at 257.3 ps goes to clknet_leaf_6_fifo_read_clock_gate.gated_clk, whose sinks arrive at 278.9 ps

.. list-table:: Core clock from clk_fast, fast mode, SS (clock report on the final database)
   :header-rows: 1

   * - Run
     - Earliest / latest sink (ps)
     - Skew (ps)
   * - R4
     - 223.0 / 300.3
     - 77.3
   * - R5
     - 231.8 / 294.7
     - 62.9

Leakage recovery
----------------

After the ECO, ``flow/recover.tcl`` moves data cells with setup slack to spare to a higher
threshold in fast mode, and mon and shift take back any swap on a path below 12 ps::

    recover fast before: setup WNS 26.1 ps at SS, hold WNS 8.7 ps at FF and 32.8 ps at SS, leakage 1.0768 mW at SS, SLVT 16.61% of 69797 cells
    recover fast: 10292 cells from SLVT to RVT
    recover fast: 43365 cells from LVT to RVT
    recover fast: 403 cells from SLVT to LVT
    recover fast after: setup WNS 12.0 ps at SS, hold WNS 12.8 ps at FF and 35.3 ps at SS, leakage 0.3569 mW at SS, SLVT 1.28% of 69797 cells
    recover mon: 0 of 54060 swapped cells taken back
    recover shift: 0 of 54060 swapped cells taken back

.. list-table:: Idle power (scripts/idle_power on the final database)
   :header-rows: 1

   * - Run
     - Leakage at SS (mW)
     - Idle / busy at SS (mW)
     - Share at SS
     - Share at TT
   * - R4
     - 0.935
     - 2.781 / 15.712
     - 17.70%
     - 13.04%
   * - R5
     - 0.314
     - 2.037 / 14.189
     - 14.36%
     - 12.50%

The SS share is still 0.36 points over 14%. Of the 2.04 mW that remains at SS, the ungated
branch of the core clock draws 0.81 mW (85 tree cells, 849 sinks that are never gated), the
registers of the register file 0.30 mW, the core sides of the capture units 0.16 mW, the clk_cap
logic 0.11 mW and the sequencer wait logic 0.11 mW. The tree buffers behind the closed root gates
leak 0.09 mW: they are SLVT and were kept, so that skew and insertion stay as built.

Sign-off
--------

``make signoff`` in the clean checkout ended::

    SIGNOFF PASS gusli_cal: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared there, since the clone has no lock folder beside it, and ``record``
wrote the run's figures to ``runs/signoff.csv`` (``--record``). The whole run of the development
build in the working checkout (``signoff run signoff/gusli_cal.toml -j 4``) passed the lock and
the same 27 checks, and failed only ``record``, whose figures had moved since R4 (power 64.4 mW
against 98.7 mW, since the SRAM estimates are no longer added, and one new figure). The two runs
gave the same figures to the last digit. ``r5_signoff.txt`` holds the verdict lines and the
summary lines of the project's checks.

.. list-table:: Main figures of R5
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup, SS, fast / mon / shift (ps)
     - +27.8 / +445.5 / +4,515.6 (shift: worst register endpoint)
     - +12.0 / +422.2 / +818.3
   * - Hold, FF, every mode (ps)
     - +7.9
     - +12.8
   * - Static drop, VDD / VSS
     - 2.93% / within (estimates added)
     - 2.15% / 2.03%
   * - Power at TT, workload
     - 98.7 mW (estimates added)
     - 64.4 mW
   * - SLVT share
     - 16.82%
     - 1.28%
   * - Mutants, all / control
     - 96.7% / 95.0%
     - 100% / 100%
   * - FFT, start to done seen (cycles)
     - not measured
     - 2,633

R4's shift setup was given as +877.2 ps in the README, which is the ECO stage's own report with
the flow's shift constraints. The sign-off command's figure for R4 was +4,515.6 ps, and that is
the one compared here.

What is open after R5: idle power at SS (14.36%). Not run: the release run.

The shift setup figure is that of the worst path (``apb_presetn`` to ``apb_pslverr``). This
record first gave +4,496.9 ps, the worst register endpoint; it was corrected after R7.
