Gusli-CAL integration notes
===========================

Gusli-CAL is delivered as one hard block, ``gusli_cal``, with its layout, abstract, timing
models, netlist, parasitics and the constraints of its three modes. It runs on five asynchronous
clocks and one supply. These notes give what the chip must provide at the block's ports and what
each delivered view contains.

Hand-off views
--------------

Integration takes the views of release 1.1 for the full-size slot. They are written from the ECO
database by ``make eco-build`` at commit baaf349 and land under ``build/eco/`` (``views/`` and
``7_final.*``). The views under ``build/flow/``, from ``make views`` at that commit, are release
1.0. Neither carries the capture change. A slot with less room takes
release 2.0, the compact derivative with the same function, ports and modes in a 186.840 x
144.180 um outline, whose views ``make compact`` writes under ``build/compact/``. Its pins lie on
the same edges in the same groups as in release 1.1, but at other positions, so its abstract and
models do not replace release 1.1's. The file names below are the same in all three folders, and
``make check-views`` reads each view back with the tools (with ``CHECK_BUILD=build/eco`` for
release 1.1 and ``CHECK_BUILD=build/compact`` for release 2.0).

Release 2.0 also contains 63 groups of spare cells, named ``spare_g00_*`` to ``spare_g62_*``, for
metal-only changes. Their outputs are open and their inputs tied low, so they appear in the
netlist and the leakage of the models but in no timing arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``7_final.gds``
     - Streamed with KLayout from the final database, kit cells and SRAMs kept as instances.
   * - Abstract
     - ``views/gusli_cal.lef``
     - Outline, pins and routing obstructions on M1 to M7, supply pins on M9.
   * - Timing models
     - ``views/gusli_cal_fast_SS.lib`` and five more, named by mode and corner
     - See below.
   * - Netlist
     - ``7_final.v``
     - With scan flops, chains, clock tree, hold and repair buffers. Taps and fill are left out.
   * - Parasitics
     - ``views/gusli_cal_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted from the final database with the platform's one rule set, so the three files
       are equal.
   * - Constraints
     - ``views/gusli_cal_fast.sdc``, ``_mon.sdc``, ``_shift.sdc``
     - Plain SDC written from ``constraints/``, with propagated clocks. In ps and fF.

The database ``7_final.odb`` and its DEF are kept in each build folder for ECOs.

Timing models
-------------

The chip times the block in two functional modes, so there is a model for each mode at each
corner. Every model is written in a session of its own with exactly that corner loaded, because
with several corners loaded the fast corner's view takes the slow clock to output and hides hold
misses. The library name is the file name without ``.lib``, and the cell is ``gusli_cal`` in all
six.

.. list-table::
   :header-rows: 1

   * - Model
     - Mode
     - Use
   * - ``gusli_cal_fast_SS``
     - fast, core on ``clk_fast``
     - Setup in normal operation
   * - ``gusli_cal_fast_FF``
     - fast
     - Hold in normal operation
   * - ``gusli_cal_fast_TT``
     - fast
     - Power in normal operation
   * - ``gusli_cal_mon_SS``
     - mon, core on ``clk_safe``
     - Setup while the core runs on ``clk_safe``
   * - ``gusli_cal_mon_FF``
     - mon
     - Hold while the core runs on ``clk_safe``
   * - ``gusli_cal_mon_TT``
     - mon
     - Power while the core runs on ``clk_safe``

- The models contain the block's own clock insertion delay and no source latency.
- Port arcs do not contain an input driver, since the driving cell of the block constraints is
  left out when the models are written. Output arcs are indexed by the load.
- The RF outputs and ``alarm`` are launched by ``clk_fast`` in the fast models and by
  ``clk_safe`` in the mon models.
- Shift has no model. The chip meets the shift budgets given under Ports and placement.

Clocks
------

All five clocks come from their own sources and are asynchronous to one another. The chip needs
no phase relation between any two of them, because every crossing inside the block passes a
two-flop synchronizer, a Gray-coded FIFO or a toggle handshake.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Setup uncertainty
     - Notes
   * - ``clk_fast``
     - Digital PLL
     - 1.111 ns (900 MHz)
     - 33 ps
     - May stop at any level and restart. The block then moves the core to ``clk_safe``.
   * - ``clk_safe``
     - Independent safety-monitor PLL
     - 2.5 ns (400 MHz)
     - 75 ps
     - Must run during ``rst_n``, since the core runs on it through reset.
   * - ``clk_cap``
     - Rx front end, forwarded with the samples
     - 6.25 ns (160 MHz)
     - 188 ps
     - The capture inputs are timed against this pin.
   * - ``pclk``
     - APB
     - 10 ns (100 MHz)
     - 300 ps
     -
   * - ``scan_clk``
     - Test port
     - 10 ns (100 MHz)
     - 300 ps
     - Used only with ``test_mode`` high. Must be held low or toggle while ``test_mode`` is low.

Hold uncertainty is 8 ps on every clock. The jitter of each source must stay within these
uncertainties. A ``scan_clk`` stopped high at power-up, with a random gate latch, can hold the core
clock high, which is why it must not rest high.

``clk_fast`` and ``clk_safe`` may both stop outside a reset. The core clock then stops, and APB
accesses time out.

Resets
------

Every reset port is asynchronous, active low and synchronized inside the block. The three resets
are independent. They may be asserted and released alone or together, in any order, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Minimum length
   * - ``rst_n``
     - The core, which then runs on ``clk_safe`` in HALT
     - 16 ``clk_safe`` cycles (40 ns)
   * - ``cap_rst_n``
     - Frame counter and capture FIFOs
     - 8 ``clk_cap`` cycles (50 ns)
   * - ``apb_presetn``
     - APB slave and its handshake to the core
     - 8 ``pclk`` cycles (80 ns)

Each length is counted with its own clock running, and it also covers the partner sides of the
capture FIFOs and the APB handshake. ``clk_safe`` must therefore run during every reset, and
``pclk`` and ``clk_cap`` during ``rst_n`` as well. ``clk_fast`` may be stopped. After release the block behaves as follows (Gusli-CAL interface, sections Resets and APB
interface):

- An APB access ends with PSLVERR while the core is in reset.
- An access whose setup phase is sampled at the first or second rising edge of ``pclk`` after
  ``apb_presetn`` rises ends with PSLVERR, and one set up at the third edge or later completes
  normally.
- The frame counter reads 0 at the third rising edge of ``clk_cap`` at which ``cap_rst_n`` is
  sampled high.

Monitor mode handshake
----------------------

The chip raises ``mon_req`` to move the core to ``clk_safe``, for example before the digital PLL
relocks, and lowers it to return to ``clk_fast``. ``mon_req`` is synchronized by two ``clk_safe``
flops, so it must come from a flop and keep each level until ``mon_ack`` has followed it.

The switch is break before make. The ``clk_fast`` gate of the core mux closes first, and the
``clk_safe`` gate opens once the ``clk_safe`` side has seen it closed. The core clock stops for at
most four cycles of the new clock (10 ns on a switch to ``clk_safe``, 4.4 ns to ``clk_fast``).

``mon_ack`` is a single ``clk_safe`` flop. It rises one ``clk_safe`` cycle after the ``clk_safe``
gate enable and falls one cycle after that enable falls, so it changes only at rising edges of
``clk_safe`` and never glitches. The chip synchronizes it into its own clock with two flops.

- ``mon_ack`` is also high after ``rst_n``, while CTRL.MON is set and after a loss of
  ``clk_fast``. It tells which clock the core runs on, not only the answer to ``mon_req``.
- While ``clk_safe`` is stopped, ``mon_ack`` holds its last value. If ``clk_safe`` stops while the
  core runs on it, the core moves to ``clk_fast`` and ``mon_ack`` stays high until ``clk_safe``
  runs again.
- The RF outputs are launched on the core clock, so the receiver samples them with the clock that
  ``mon_ack`` names.

Ports and placement
-------------------

Pins are placed by interface: the capture ports and ``clk_cap`` on the west edge, the RF control
outputs and ``alarm`` on the east edge, and APB, the clocks, resets, monitor and scan ports on the
south edge, with the clock ports near the middle. The interface note lists every port.

In the block constraints every input is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF.
The chip must keep its wire between the block pin and its own logic within these assumptions, or
retime with the delivered models. Budgets on pclk and the core clock count from the mean clock
arrival at the block's port registers, and capture budgets from the ``clk_cap`` pin.

.. list-table:: Port budgets in the functional modes
   :header-rows: 1

   * - Ports
     - Clock
     - fast
     - mon
   * - ``cap_valid``, ``cap_i0`` to ``cap_q3``, ``cap_rst_n``
     - ``clk_cap``
     - Input 2.8 ns max, 0 min
     - Input 2.8 ns max, 0 min
   * - ``rf_*``, ``alarm``
     - Core clock
     - Output 0.5 ns max, 0 min (``clk_fast``)
     - Output 1.1 ns max, 0 min (``clk_safe``)
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``,
       ``apb_presetn``
     - ``pclk``
     - Input 4.0 ns max, 0 min
     - Input 4.0 ns max, 0 min
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - Output 4.5 ns max, 0 min
     - Output 4.5 ns max, 0 min
   * - ``rst_n``, ``mon_req``
     - Asynchronous
     - 1.111 ns max to the first synchronizer stage, no hold
     - As fast
   * - ``cap_rst_n``, ``apb_presetn`` into the core reset synchronizers
     - Asynchronous
     - 3.911 ns and 5.111 ns max from the port, no hold
     - As fast
   * - ``mon_ack``
     - Asynchronous
     - 1.111 ns max from the ``clk_safe`` clock pin, no hold
     - As fast
   * - ``scan_in``
     - ``scan_clk``
     - Input 4.0 ns max, 0 min, and 5.111 ns max into functional flops, no hold
     - As fast
   * - ``test_mode``, ``scan_en``
     - Static
     - Held at 0
     - Held at 0
   * - ``scan_out``
     - Static
     - Held low
     - Held low

In shift every input has 4.0 ns max and 0 min, and every output 4.5 ns max and 0 min, on
``scan_clk``.

Scan and test
-------------

Every flop is a scan flop. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one
clock tree or joined through a lock-up latch. The chain order is written by the flow to
``build/flow/scan_chains.txt``.

- In functional use ``test_mode`` and ``scan_en`` are static low, ``scan_in`` is ignored and
  ``scan_out`` is low.
- In test ``test_mode`` is static high and moves every domain to ``scan_clk``. ``scan_en`` high
  selects shift, at 100 MHz at most.
- The delivered shift constraints leave ``test_mode`` and ``scan_en`` free, because OpenSTA passes
  no clock edge through a clock gate whose enable is held at 1. They therefore time the capture
  paths on ``scan_clk`` as well as the shift paths. A tool without that limit can hold both pins
  at 1 as ``constraints/shift.sdc`` does.

Power
-----

One supply, VDD and VSS at 0.7 V (TT), on an M8 and M9 mesh with pins on M9 at a pitch of
21.6 um. The chip grid connects to the M9 straps. Signals use M1 to M7 only, so the chip may
route over the block on M8 and M9 between the straps only where its own grid allows.

The block's static IR drop is at most 2.5% of each rail (17.5 mV), measured from its M9 supply
pins. The drop of the chip grid up to those pins is outside that figure and must be budgeted by
the chip, since the two drops add.

The drop analysis takes each SRAM's power from the kit's SRAM model with the workload's activity.
That gives about 2.55 mW to each of the 18 FFT bank, twiddle and window macros, which are accessed
every cycle, above the specification's estimates of 1.5 mW per 256x32 and 2.5 mW per 256x64 or
128x64. The microprogram and results RAMs come to about 0.26 mW from the model, and the sign-off
analysis adds their whole 2.5 mW estimate to it. The limits RAM shares its master with the busy
macros and stays at 0.26 mW there, so the project's own drop check repeats the analysis with every
SRAM at no less than its estimate. On release 2.0 (run C4) the sign-off analysis gives 1.50% on
VDD and 1.25% on VSS, and the own check 1.54% and 1.31%. On releases 1.0 and 1.1 (run R11) they
give 2.07% and 1.90%, and 2.18% and 2.01%.
