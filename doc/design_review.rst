Design review
=============

The design review of the plan worked concrete cases through it and recomputed its budgets. Every
finding below has been fixed in the specification, and each names the run that covers it.

.. list-table:: Findings of the design review of the plan
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After rst_n the sequencer fetches from address 0 of an unloaded microprogram RAM, and the
       fetched word drives the trim, update and alarm strobes. Because waiting is itself a
       fetched word, the sequencer never stops and every microprogram write is refused.
     - high
     - A HALT state at reset with no fetch and a no-op microword. CTRL.RUN starts at ENTRY, the
       microprogram is accessed only in HALT, and a self-branching word is held without reading
       the RAM.
     - ``halt_load``, four-state reset simulation
   * - DR-2
     - clk_fast stops low or high in FAST. Its side of the core mux never moves, so the core
       clock stays stopped, ``mon_ack`` never rises and core accesses hang. Power-up without
       clk_fast hangs the same way.
     - high
     - The mux starts on clk_safe. A presence monitor on the other clock forces the lost
       source's enable low and masks its gate output. A core access without an answer in 64
       pclk cycles ends with PSLVERR.
     - ``fast_loss``, ``clock_switch``, ``reset_min``
   * - DR-3
     - Root gate enables reset to 0, so the logic behind the gates gets no edge during reset
       and is never cleared. A four-state run hides this, because a 0 to X enable makes an edge.
     - high
     - Every root gate enable is ORed with its domain's synchronized reset (both sides' for the
       FIFO gates). The gate latency counts in every minimum reset length.
     - ``reset_min``, ``reset_alone``
   * - DR-4
     - rst_n alone in MON forces the mux select to FAST. The clk_fast gate opens before the
       clk_safe gate closes, and the core clock carries pulses below the SRAM minimum period
       while the RAM write enables are not yet reset, which corrupts loaded RAMs.
     - high
     - rst_n resets only the select request, and the enables change only through the
       break-before-make handshake. An RTL assertion checks that no two enables are high.
     - ``reset_alone``, the assertion in every run
   * - DR-5
     - From the clk_fast port to the north-west bank, four cells in series and long wire give
       about 380 ps of insertion. Gated branches near the root are about 90 ps shorter than the
       lanes, and padding them leaves the worst at 380 ps.
     - high
     - scan_clk enters the core mux as a third gated source, so no separate scan mux remains.
       SLVT cells from the ports to the root gates, the north bank row in MX and R180, the trunk
       on M6 and M7, and padding of the short branches give about 325 ps.
     - The insertion and skew script on the routed database
   * - DR-6
     - With the engine idle, an APB read of a result or a window load goes to a RAM behind a
       closed root gate, and PREADY stays low. A waiting sequencer would also keep the
       microprogram port busy.
     - medium
     - A pending APB access opens its unit's gate until done. The microprogram answers only in
       HALT, twiddle and window only while no FFT runs or waits. Limits and results share an
       arbiter that alternates priority, with at most two core cycles of wait.
     - ``halt_load``, ``workload``, ``apb_errors``
   * - DR-7
     - A full-scale tone in an even bin under a rectangular window shows no growth in the window
       pass, so pass 1 reads unshifted and a + b saturates. The tone power comes out about 5 dB
       low, and clipped harmonics win the spur search. A Hann window fails one pass later.
     - medium
     - The shift of a pass is taken from the peak of the block just written, so every stage
       input stays below 2^13.
     - ``fullscale``
   * - DR-8
     - At 900 MHz the next step's tone is set while the current step is analysed. Analysis then
       excludes the bins of the new tone, reports the real tone as a spur and runs CORDIC on
       noise.
     - medium
     - Tone bin, band and expected phase are latched with the bank pair when its capture is
       armed, and analysis and compare use that copy.
     - ``workload``, ``failing``
   * - DR-9
     - Software reads the low half of a result, the sequencer rewrites it, and the high half
       then comes from the new value.
     - medium
     - A low-half read copies the high half into a holding register, which the next high-half
       read returns. The interface specification states the order.
     - ``workload``
   * - DR-10
     - cap_rst_n in mid-capture drops samples that nothing counts, and the sample writer puts
       later samples at earlier indices. The step is judged on data with a phase step and spurs.
     - medium
     - A capture fault set by the synchronized cap_rst_n or a full FIFO is a sequencer
       condition, so the microprogram repeats the capture. A drop counter is readable.
     - ``capture_fault``, ``reset_alone``
   * - DR-11
     - The stage budget counted 45 ps of flop overhead. A scan flop at SS takes about 85 ps
       from clock to QN and 25 ps of setup, so a stage has about 850 ps for logic and wire,
       not 930, and the write stage is the worst.
     - medium
     - Every stage is budgeted at 850 ps, and the butterfly pipeline is split to it.
     - Placed timing at SS in fast (runs/), the routed sign-off run

A later reading of the plan found six more cases.

.. list-table:: Cases found by a later reading of the plan
   :header-rows: 1
   :widths: 16 32 30 22

   * - Case
     - Failing case
     - Fix
     - Outcome
   * - Capture start phase
     - The tone phase depends on the sample at which a capture happens to start, which nothing
       controls, and the channels can start on different samples.
     - An ungated modulo-512 frame counter on clk_cap marks the frame start in the FIFOs. Every
       capture starts at a frame start. A channel that misses the capture's first frame start has a
       capture fault and restarts at the next one.
     - Fixed in the design. Tests ``workload`` and ``capture_fault`` pass.
   * - Reset with clk_fast stopped
     - rst_n cannot clear the clk_fast side while clk_fast is stopped. A stale clk_safe loss
       flag from that side masks clk_safe, and the core is left without a clock.
     - The clk_safe loss flag acts only after clk_fast has been seen running since rst_n.
     - Fixed in the design. Test ``reset_min`` (power-up with clk_fast stopped) passes.
   * - Mask cutting a pulse
     - A loss decision on a clock that is still running can apply the mask in its high phase
       and cut a live clk_fast pulse.
     - The enable is forced low first, the mask follows three monitor cycles later, and the mask
       is released only after the lost clock has toggled with its enable low.
     - Fixed in the design. Test ``fast_loss`` passes. The mask timing is not checked by
       static timing, since the loss force is asynchronous to the lost clock.
   * - Late answer after a time-out
     - The answer to a timed-out APB access arrives later and completes the next access.
     - After a time-out every core access gets PSLVERR until the old answer has returned.
     - Fixed in the design. Test ``apb_errors`` passes.
   * - Capture fault never cleared
     - The microprogram branches on the sticky capture fault to repeat a capture, but cannot
       clear it, so it repeats forever.
     - A per-capture fault condition, cleared by CAPTURE, stands beside the sticky FAULT bit.
     - Fixed in the design. Test ``capture_fault`` passes.
   * - Case analysis on the mux enables
     - Setting the mode by case analysis on the mux gate enables removes the clock-gating
       checks of those gates.
     - Modes are selected by case analysis on the mask inputs of the joining cell, and the gate
       enables stay free.
     - Fixed in the constraints. The sign-off timing run times the gating checks at both mux
       gates in fast and mon (run R1: no gating violation).
   * - Core not clocked through rst_n
     - With clk_fast stopped at power-up and its gate enable high, the clk_safe gate opened only
       after the clk_fast monitor, held in reset, had seen the loss after rst_n. The core reset
       synchronizer never clocked during rst_n, and samples offered meanwhile were counted as
       drops (gate-level runs from an all-ones start).
     - In reset the clk_fast monitor forces the clk_fast gate at once and masks it three cycles
       later, so the core runs on clk_safe through every rst_n.
     - Fixed in the design. Test ``reset_min`` passes from random, all-zero and all-one starts.
   * - ON_SAFE from two domains
     - The ON_SAFE status bit was synchronized from mon_ack, which combines the clk_safe gate
       enable with the clk_fast-domain mask of clk_safe and can glitch into the synchronizer.
     - The enable and the mask are synchronized separately and ON_SAFE is formed behind them.
     - Fixed in the design. The sign-off crossing check lists the mask as a synchronized level.

A review of the clock-switch outputs after RTL freeze found one more case. Its fix is the only
change to the RTL after the freeze.

.. list-table:: Case found after RTL freeze
   :header-rows: 1
   :widths: 16 32 30 22

   * - Case
     - Failing case
     - Fix
     - Outcome
   * - mon_ack from two domains
     - ``mon_ack`` was the AND of the clk_safe gate enable and the clk_fast-domain mask of
       clk_safe. When both change together it can glitch, and a receiver's synchronizer can take
       the glitch as an acknowledge.
     - The mask is synchronized into the clk_safe domain, and ``mon_ack`` is driven by a single
       clk_safe flop. It follows the gate enable by one clk_safe cycle.
     - Fixed in the design. The testbench checks that ``mon_ack`` changes only at rising edges
       of ``clk_safe`` in every clock-switch and clock-loss test.

The release 1.1 change, the latched clock-loss bits of the interface note, had the same review
(Gusli-CAL design review, Review of the release 1.1 change). The first row below is the case that
the change fixes, and the other four are the review's findings, each fixed in the change.

.. list-table:: Findings of the review of the release 1.1 change
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Release 1.1
     - clk_fast stops for a few microseconds between two STATUS reads. The core moves to clk_safe
       and back, FAST_LOST is low at both reads, and the loss leaves no trace.
     - reason for the change
     - FAST_LOSS_SEEN and SAFE_LOSS_SEEN latch a loss until LOSS_CLR or rst_n.
     - ``fast_loss`` on the patched RTL, the gate-level runs of the release 1.1 sign-off
       configuration
   * - CR-1
     - After rst_n the monitors still report the loss that they assume in reset, and the
       synchronizer of the loss flags resets to "not lost". A bit armed from it is armed by that
       reset value, so every rst_n sets both bits.
     - high
     - Each bit is armed only once its monitor's "seen running" has reached the core after rst_n,
       through a synchronizer that resets to "not seen".
     - The common check of bits 11 and 12 right after rst_n in every reset run
   * - CR-2
     - The clk_safe monitor runs on clk_fast, whose domain rst_n does not clear while clk_fast is
       stopped. From an all-ones or random start it shows clk_safe seen. When clk_fast starts
       late, its domain's reset drops "seen" for 8 cycles, and SAFE_LOSS_SEEN latches a loss that
       never happened.
     - high
     - SAFE_LOSS_SEEN is armed only after clk_fast has been seen since rst_n and clk_safe has then
       been seen, the qualification that the clock mux already uses.
     - The step of ``reset_min`` that stops clk_fast one edge after rst_n falls, so that its
       domain takes the reset only when clk_fast returns, on RTL and at gate level. Starts from
       random state catch the fault only in some runs, so this step is what covers it.
   * - CR-3
     - The bench already has twelve runs, the most that the sign-off command takes, so a new run
       fails the design check of the change's configuration.
     - medium
     - The new cases go into existing runs, and the bench keeps twelve.
     - ``fast_loss`` (losses and clears), ``reset_alone`` and ``reset_min`` (resets),
       ``clock_switch`` (MON)
   * - CR-4
     - make signoff ran the sign-off command with --record, so the record check did not apply, and
       a drifted rebuild of release 1.0 would pass and rewrite runs/signoff.csv.
     - medium
     - make signoff runs release 1.0's configuration without --record. A configuration is
       recorded only on purpose (make signoff-record), and the file is committed.
     - The record check of release 1.0's configuration in make signoff, against runs/signoff.csv

A loss that is reported in the cycle of a clear must win over the clear. The bench cannot see
this at the ports, because the set term holds for the whole loss and sets the bit again one
cycle later, and a copy in which the clear wins passed it. We prove the rule on the register's
next-state logic instead. ``eco/loss_flags`` takes one clock step from any state of the patched
register file and proves the set, hold, clear, arming and reset rules of both bits, and that
STATUS reads them (23 proofs). Its selftest damages three copies (the clear wins, the
synchronizer resets to "seen", clk_safe is armed before clk_fast) and sees each one fail.

The review's fifth point, that a configuration with a name of its own fails the lock check unless
a limits file of that name is locked, does not hold. A configuration of another name that includes
the locked limits file passes the lock check, with rtl/ locked too, so the change's own targets
stay in its configuration (``signoff/gusli_cal_eco.toml``).

Review of the release 2.0 plan
------------------------------

The plan of the compact derivative was reviewed in the same way, with the outline, density, scan,
flow and run-time cases worked through it. Four findings stand.

.. list-table:: Findings of the review of the release 2.0 plan
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR2-1
     - Releases 1.0 and 1.1 take 296 to 330 minutes in one make signoff. Release 2.0 would add
       about 150 minutes, more than a session holds, and side by side the runs need about 19
       threads on 15 cores and 40 of the 48 GB for two detailed routes. R10's databases already
       differed from R9's when the machine was shared.
     - high
     - Release 2.0 has its own clean-checkout target, make signoff-compact, and the two never run
       side by side at full thread counts. Since the capture change, make signoff is release
       2.0's target, and releases 1.0 and 1.1 are built and signed off by make signoff at commit
       baaf349.
     - C3 for release 2.0 before the capture change and R10 for releases 1.0 and 1.1, each with
       its time and peak memory in its run record. No clean checkout has built the capture
       change yet.
   * - DR2-2
     - The 2 um halos take about 3,860 um2, which does not shrink with the outline. The area left
       for cells falls to about 14,590 um2, the routed cells would fill about 66% of it, release
       1.0's density of 0.62 does not fit, and the floorplan check's band of 50 to 56% fails the
       derivative.
     - high
     - Banks back to back and 1 um halos on sides without pins (16,031 um2 left for cells), the
       fill derived in the specification and held by the floorplan check with the compact
       outline, a density of 0.70, and a trial to global route before detailed routing.
     - The floorplan check in CI (``compact-global``), run record C1
   * - DR2-3
     - Spares inserted during placement are in ``3_place.odb``, and the scan stage takes every
       SDFH as a chain member. A spare's tied clock makes each group a clock domain with no
       synchronizer, the stage stops, and the floorplan check fails a scan flop on no chain.
     - medium
     - Spares carry the prefix ``spare_`` and are placed in a stage of their own after scan
       stitching and before the clock tree. The scan and floorplan checks skip the prefix. The
       specification says how a spare flop put to use joins a chain and a gated leaf clock.
     - The scan shift simulation and floorplan check on release 2.0, and ``check_spares``, which
       fails on a damaged copy (``spare_group_incomplete``)
   * - DR2-4
     - Utilization 0.53, density 0.62 and 8 threads are written into release 1.0's scripts.
       Making them take the derivative's values edits the frozen base on which the release 1.1
       ECO is defined, and changes every stamp from the floorplan on.
     - medium
     - Release 1.0's scripts stay as they are. The derivative has its own floorplan, placement and
       spare-cell scripts, make include and build folder, and reuses the unchanged stage scripts.
       Leakage recovery changed later, for C4, once releases 1.0 and 1.1 had moved to commit
       baaf349.
     - R10 (releases 1.0 and 1.1 byte for byte as R9 at the build inputs of baaf349), and R11,
       whose rebuild at baaf349 gave release 1.1's routed picture byte for byte
