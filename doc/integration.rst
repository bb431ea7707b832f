Gusli-CAL integration notes
===========================

Gusli-CAL is delivered as one hard block, ``gusli_cal``, with its abstract, timing models,
netlist, parasitics and the constraints of its three modes. These notes say what the chip
integration must provide at the block's ports and what each delivered view contains.

Hand-off views
--------------

``make views`` rebuilds every view from a clean checkout. The files land under ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``6_final.gds``
     - Streamed with KLayout from the final database, kit cells and SRAMs kept as instances.
   * - Abstract
     - ``views/gusli_cal.lef``
     - Outline, pins and routing obstructions on M1 to M7, supply pins on M9.
   * - Timing models
     - ``views/gusli_cal_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written in a session with only that corner loaded, from constraints without a
       driving cell, so the port arcs do not contain the input driver.
   * - Netlist
     - ``6_final.v``
     - With scan flops, chains, clock tree, hold and repair buffers.
   * - Parasitics
     - ``views/gusli_cal_SS.spef`` and the other corners
     - Extracted from the final database.
   * - Constraints
     - ``constraints/fast.sdc``, ``mon.sdc``, ``shift.sdc``
     - Each sources ``constraints/common.sdc``. In ps and fF.

The database ``6_final.odb`` and the DEF are kept in the build folder for ECOs.

Ports and placement
-------------------

Pins are placed by interface: the capture ports and ``clk_cap`` on the west edge, the RF
control outputs and ``alarm`` on the east edge, and APB, the clocks, reset, monitor and scan
ports on the south edge, with the clock ports near the middle. The interface note lists every
port.

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output with a 5 fF load. The
integration must keep its own wire between the block pin and the neighbouring logic within these
assumptions, or retime with the delivered models.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
   * - ``cap_*``
     - fast, mon
     - Input 2.8 ns max, 0 min, against the ``clk_cap`` pin (the clock is forwarded with the data)
   * - ``rf_*``, ``alarm``
     - fast
     - Output 0.5 ns max, 0 min, on the core clock
   * - ``rf_*``, ``alarm``
     - mon
     - Output 1.1 ns max, 0 min, on the core clock
   * - ``apb_*``
     - fast, mon
     - Input 4.0 ns, output 4.5 ns, 0 min, on ``pclk``
   * - every port
     - shift
     - Input 4.0 ns, output 4.5 ns, 0 min, on ``scan_clk``
   * - ``rst_n``, ``cap_rst_n``, ``apb_presetn``, ``mon_req``, ``mon_ack``
     - fast, mon
     - Asynchronous, bounded inside the block by one clk_fast period to the first synchronizer
       stage

The RF outputs are launched on the core clock, which is ``clk_fast`` in FAST and ``clk_safe`` in
MON. The receiver must sample them with the clock of the mode in use. ``mon_ack`` tells which.

Clocks
------

All five clocks are asynchronous to one another. ``clk_fast`` (900 MHz) and ``clk_safe``
(400 MHz) may each stop at any level and restart; the block's presence monitors handle it.
``scan_clk`` must be held low, or toggle, whenever ``test_mode`` is low. A ``scan_clk`` stopped
high at power-up with a random gate latch can hold the core clock high.

``test_mode`` and ``scan_en`` are static in functional use (both low). In test, ``test_mode``
high moves every domain to ``scan_clk``, and ``scan_en`` selects shift.

Resets
------

Every reset port is asynchronous and is synchronized inside the block. The minimum lengths are
in the interface note: 16 clk_safe cycles for ``rst_n``, 8 clk_cap cycles for ``cap_rst_n`` and
8 pclk cycles for ``apb_presetn``. ``clk_safe`` must run during ``rst_n``, since the core runs on
it after reset.

Power
-----

One supply, VDD and VSS at 0.7 V (TT), on an M8 and M9 mesh with pins on M9 at a pitch of
21.6 um. The chip grid connects to the M9 straps. Signals use M1 to M7 only, so the chip may
route over the block on M8 and M9 between the straps only where its own grid allows.

The SRAM powers used for the drop analysis are the requirements' estimates: 1.5 mW per 256x32
and 2.5 mW per 256x64 or 128x64 at 900 MHz.

Scan
----

Every flop is a scan flop. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each within
one clock tree or joined through a lock-up latch. ``scan_out`` is low while ``test_mode`` is
low. The chain order is written by the flow to ``build/flow/scan_chains.txt``.
