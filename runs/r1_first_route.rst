R1: first route and whole sign-off run
======================================

The first pass through scan, clock tree and routing ran on the RTL of commit 3c94541 with the
back-end scripts of commit 92ec97e. Scan swapped all 7,988 flops for SDFH and stitched eight
chains of at most 999 flops with four lock-up latches. Global route had no overflow (18.9% of the
resources), and detailed route converged from 14,746 to 0 violations in 26 minutes on 8 threads.

Clock tree, routed and extracted, at SS (the flow's report)::

    clock root                      sinks    min ps    max ps    skew
    clocks.core_join.ao221           6430     230.1     300.6    70.6
    clocks.cap_scan_mux.ao22         1421     173.9     191.8    17.9

The whole sign-off run (``signoff run signoff/gusli_cal.toml``) then gave::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       27 of 27 items passed
    FAIL  slack        51 of 54 items passed
            fail hold/shift/FF: -0.021806 ns (at least 0), scan_in[2] to apb.core_read_data[6]$_SDFFE_PP0P_/SI; 3 of 16928 endpoints miss
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between: clk_fast, clk_safe, scan_in[0], scan_in[1], scan_in[4]
    FAIL  parasitics   0 of 3 items passed
            fail SS: 60 of 70081 loaded nets have no or partial parasitics (unrouted or open?): clock_pad_11, ...
    FAIL  constrained  24 of 26 items passed
            fail input_delay/fast: 8 inputs have no set_input_delay: scan_in[0], ...
    ERROR rtl, structure, crossings, equiv, gatesim, power, ir
            yosys: Cannot add cell `\clock_cell_input_0' because a signal with the same name was already created

.. list-table:: R1 slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - fast
     - +0.015
     - +0.446
     - +0.027
     - +0.002
   * - mon
     - +0.459
     - +0.488
     - +0.027
     - +0.002
   * - shift
     - +0.907
     - +1.059
     - -0.020
     - -0.022

Diagnosis and fixes:

- The clock-tree script named its new buffers and their output nets alike. Yosys refuses such a
  netlist, and the SPEF reader dropped the nodes of those 60 nets. Every created net now gets a
  name of its own, and the final stage checks the netlist for clashes.
- The clock ports and the stitched scan inputs had no buffer next to the port. SLVT buffers now
  sit at clk_fast and clk_safe, and the scan stage puts a buffer between each scan_in and its
  first SI pin.
- The functional modes left scan_in without an input delay. It is now timed on scan_clk and
  bounded like the other asynchronous inputs (commit 92ec97e).
- The synthesized netlist had split bus ports, so the gate-level runs could not bind it to the
  bench. Synthesis now keeps the ports as buses (commit b26bf82).
- Hold in shift at the scan inputs (three endpoints, 22 ps) gets a scripted ECO stage on the
  routed database.

Not run in R1: power and IR drop (blocked by the netlist clash), gate-level simulation, the
project's scan shift simulation.
