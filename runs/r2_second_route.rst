R2: second route, checks on the clocked and routed databases
=============================================================

R2 rebuilt the block from synthesis with the back end of commit b74c936 (RTL of c677c6d): the
clock ports and scan inputs behind buffers, shift repaired a second time with the test pins held,
and the new ECO stage. Synthesis took 1.5 minutes, placement gave +8.6 ps of setup slack at SS
in fast, and detailed routing converged to 0 violations in 27 minutes on 8 threads. Global route
read -44.8 ps before its repair and +4.1 ps after it.

The first ECO round (shift) found one hold miss on the extracted layout, and repaired it with 18
buffers::

    eco shift extracted: setup WNS 878.2 ps, TNS 0.0 ps, hold WNS -18.6 ps, TNS -18.6 ps
    apb.core_read_data[30]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  211.36  192.81  -18.55 (VIOLATED)
    eco: 18 new or changed cells, 36 nets routed again

That round was stopped in its detailed route to free memory for R3, so the sign-off run below
judged the routed database before any ECO (``-D stage=6_final``).

Sign-off on the clocked database (``-D stage=4_cts``)::

    FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    FAIL  crossings    fail unlisted/mon: clocks.safe_monitor.unmasked (clk_fast) to registers.clock_status_synchronizer.meta[2] (clk_safe)
                       fail synchroniser/frame.capture_busy: ... clocks.monitor_mode_synchronizer.meta ... feeds ... scan_lockup_0_0
                       fail synchroniser/clocks.select_fast: logic ahead of registers.clock_status_synchronizer.meta[2] joins clocks.fast_monitor.seen, clocks.safe_gate_enable and can glitch
    PASS  equiv        6 of 6 items passed
    FAIL  gatesim      fail synth/test=reset_min,seed=1: fails from ones: BENCH FAIL: DROP_COUNT after reset reads 0x0000000c, expected 0x00000000
                       fail synth/test=clock_switch: fails from seed1, seed2, seed3, ones: BENCH FAIL: rf_update high for 9.921 ns, one core cycle is 2.500 ns
    FAIL  rtl          fail registers: 80 of 8017 registers' next states differ from the RTL: analysis_unit.cordic_z[0], ...
                       note: 18 registers of the final netlist have no partner: analysis_unit.angle[0], ...

Sign-off on the routed database (``-D stage=6_final``)::

    PASS  size, structure, placement, grid, lvs, equiv, routing, power, parasitics, electrical, corners, macros, drc
    FAIL  slack        fail hold/shift/FF: -0.013237 ns (at least 0), scan_in[2] to apb.core_read_data[30]$_SDFFE_PP0P_/SI; 1 of 16936 endpoints miss
    FAIL  ir           fail drop/VDD: 18.625 % (at most 2.5), 130 mV at lane[3].fft_unit.banks[1].memory.macro (120.459, 22.272)
    FAIL  crossings    (as on the clocked database)
    FAIL  rtl          (as on the clocked database, and the RTL had moved on since)

Diagnosis and fixes:

- ON_SAFE was synchronized from mon_ack, an AND of a clk_safe flop and the clk_fast-domain mask
  of clk_safe. The register file now synchronizes the two separately (commit 088a1dc).
- A scan domain ended on the first stage of the monitor_mode synchronizer, so the lock-up latch
  behind it was a second load. The scan stage ends no domain on a first stage (088a1dc), and the
  latches are listed as allowed.
- From an all-ones start with clk_fast stopped, the core clock started 45 ns after rst_n rose:
  the clk_safe gate waited for the clk_fast monitor, which was itself held in reset. The core
  reset synchronizer never clocked during rst_n, and a stale capture window let the FIFOs count
  drops. In reset the clk_fast monitor now takes clk_fast as lost (commit 086ca0b). The RTL bench
  passes every run from random, all-zero and all-one starts.
- The clock_switch failure came from the bench: its monitor's level-sensitive block never
  updated the time of the last switch, so the allowance for a strobe stretched across a switch
  never applied (bench commit d631922).
- Yosys merged the CORDIC step register into the read port of the arctangent ROM, which left
  registered angle words that the RTL comparison could not pair. Synthesis now runs with
  ``-nordff`` (commit b4e96d3).
- The drop was first judged with one feed point at the middle of each M9 pin. With a feed point
  every 21.6 um along each pin it read 3.73% (26.1 mV), spread over the core and worst under the
  bottom SRAM row; the SRAMs take 80.3 of the 98.8 mW. The M5 straps are now 0.216 um wide and
  the M7 straps run at 10.8 um (b4e96d3).

.. list-table:: R2 figures from the sign-off run on the routed database
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack SS, fast / mon / shift
     - +23.1 / +454.3 / +878.2 ps
   * - Hold slack, fast and mon (FF) / shift (FF)
     - +5.0 / -13.2 ps
   * - Power at TT, workload (SRAMs)
     - 98.8 mW (80.3 mW)
   * - Static drop, VDD
     - 18.6% (9 feed points), 3.73% (63 feed points)
   * - Cells, cell area, utilization
     - 69,583 placed, 9,300.3 um2, 58.1%
   * - DRC, router violations
     - 0, 0

Not run on R2: bench, coverage and mutants (unchanged RTL and bench were judged in CI), gate-level
simulation of the routed netlist, and the project's own checks.
