Gusli-CAL specification
=======================

Gusli-CAL is the transceiver self-measurement engine of a 77 GHz FMCW radar chip. For each
measurement step the sequencer sets a test tone and a loopback phase code, captures 512 complex
samples on each of the four receive channels, runs a windowed 512-point FFT on each channel,
analyses the 2,048 bins and compares tone power, phase, spurs and noise floor with limits. It
writes trims to the RF control and raises an alarm when a step fails. The block is one flat
level, ``gusli_cal``, in ASAP7, at 900 MHz at the slow corner, with 21 SRAMs.

The ports and registers are in the interface note. This note gives the data flow, the arithmetic
that the results depend on, the clocking and the floorplan.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - SRAMs
   * - ``capture`` (x4)
     - Asynchronous FIFO from clk_cap to the core clock, 8 entries of 33 bits (I, Q, frame
       start), and the sample writer into the free bank pair of its lane
     - none
   * - ``frame_counter``
     - Ungated modulo-512 counter on clk_cap that marks the frame start
     - none
   * - ``fft_control``
     - Pass and butterfly counters, bank addresses, twiddle and window prefetch, the interlock of
       capture, FFT and analysis, and the step context of each bank pair
     - twiddle 256x32, window 256x32
   * - ``fft_lane`` (x4) with ``butterfly``
     - Four banks, the radix-2 butterfly and the block exponent of one channel
     - 4 x 256x32
   * - ``analysis``
     - Power, noise-floor sum, largest spur and tone power of every bin, and the tone phase by
       CORDIC
     - none
   * - ``sequencer``
     - Microprogrammed control, compare datapath, results and trims
     - microprogram 256x64, limits 256x32, results 128x64
   * - ``stepper``
     - NCO frequency word, phase code and trim strobes to the RF control
     - none
   * - ``apb_regs``, ``register_file``
     - APB3 slave on pclk, handshake into the core, control and status registers
     - none
   * - ``clock_control``
     - Glitch-free core clock mux, clock presence monitors, scan clock muxes
     - none

All four lanes run in lockstep from one ``fft_control``. ``BUTTERFLY_UNITS`` (default 4) sets the
number of butterflies. Only 4 meets the FFT time, and the design is built with 4.

Bank mapping
------------

Each lane has four banks of 256 words of 32 bits, in two pairs (banks 0 and 1 form pair 0, banks 2
and 3 pair 1). A word holds one complex sample, the real part in bits 31:16 and the imaginary part
in bits 15:0, each a 16-bit two's complement number. Sample index a (9 bits) lives in bank
parity(a) of its pair (parity is the exclusive OR of the nine bits) at word a[8:1].

The two operands of a radix-2 butterfly differ in exactly one index bit, so they lie in different
banks. Every pass reads one word from each bank of one pair and writes one word to each bank of
the other pair in every cycle. The pairs swap each pass.

FFT
---

The FFT is a decimation-in-frequency radix-2 FFT of 512 points, in 10 passes: the window pass and
nine butterfly stages. A capture is written into pair P. Pass 0 reads P and writes the other pair,
pass 1 reads that pair and writes P, and so on, so the result of pass 9 is in pair P, in
bit-reversed order. The next capture goes into the other pair.

Notation: ``>>>`` is an arithmetic shift right (rounding toward minus infinity). round15(v) is
(v + 2^14) >>> 15. sat16(v) limits v to -32,768 .. 32,767. All sums are exact.

Pass 0, window. For k = 0 to 255, the samples a = 2k and a = 2k + 1 are read together, and window
word k gives w(2k) in bits 15:0 and w(2k + 1) in bits 31:16, both as signed 16-bit numbers. Each
part of each sample is multiplied: y = sat16(round15(x x w)). No block shift applies to pass 0.

Passes s = 1 to 9. The half span is m = 2^(9 - s). Each of the 256 butterflies takes the index a
whose bit (9 - s) is 0 and its partner b = a + m. The inputs are first shifted by the block shift
h of the pass: xa = x(a) >>> h and xb = x(b) >>> h, for each part. Then

- y(a) = xa + xb,
- d = xa - xb,
- y(b).re = sat16(round15(d.re x wr - d.im x wi)),
- y(b).im = sat16(round15(d.re x wi + d.im x wr)),

with (wr, wi) from twiddle word t = (a mod m) x 2^(s - 1): wr in bits 31:16 and wi in bits 15:0.
Software loads the twiddle RAM with wr = round(32767 cos(2 pi t / 512)) and
wi = round(-32767 sin(2 pi t / 512)), and the window RAM with its window in the same Q15 scale.

Block floating point. While a pass writes its results, each lane finds the peak magnitude
(the largest absolute value of any real or imaginary part of all 512 values, with -32768 counted
as 32,768) of what it writes. The peak of pass 0 sets the shift of pass 1, and the peak of pass 9
is not used. The shift of the next
pass is h = 2 if the peak is 2^14 or more, h = 1 if it is 2^13 or more, otherwise 0. Every input of
a butterfly stage is then below 2^13 in magnitude (8,192 at most), so y(a) stays within 16,384 and
the twiddle product within 23,170: no butterfly stage can saturate, even for a full-scale tone with
a rectangular window. The block exponent of a lane is the sum of the shifts of passes 1 to 9
(at most 18). Every lane keeps its own exponent.

Schedule. A pass issues 256 reads in 256 cycles, and a read reaches its write-back 7 cycles later
(address, SRAM read, operand register with the block shift, add and subtract, two multiply stages,
round and saturate with the write). A pass waits for the previous pass to drain, because its first
reads need the last writes and the new block shift. One FFT therefore takes 10 x (256 + 7) = 2,630
cycles plus a few cycles of start and finish, within the 2,650-cycle target. FFT_CYCLES counts the
cycles from the first read of pass 0 to the last write-back of pass 9 inclusive: 2,630 when each
pass issues its first read in the cycle after the previous pass's last write-back. The prefetch
before the first read and the done pulse after the last write-back are outside the count.

The 2,650-cycle target is counted from end to end. The FFT starts in the core cycle after its
capture completes, or at 400 MHz once the previous analysis has finished reading the pair. It is
done in the cycle of its done pulse, which sets the FFT-done condition (X = 4). The FFT time
counts both of these cycles and every cycle between them. With four butterflies it is 2,633
cycles, three more than FFT_CYCLES.

Twiddle and window addresses are known ahead, so both RAMs are read ahead and their words reach
the four lanes through two register stages, outside the 7-cycle loop.

Analysis
--------

After an FFT the analysis reads the result pair of each channel in turn, channel 0 first, one bin
a cycle, bins k = 0 to 511 in natural order (the bank index is the bit reversal of k). At 900 MHz
the 2,048 cycles end within the next capture (2,880 cycles). At 400 MHz they do not, and the next
FFT waits for the analysis to finish reading, since its window pass writes the pair being read.

For channel c, with X(k) the FFT result at bin k:

- power P(k) = X(k).re^2 + X(k).im^2, 32 bits unsigned.
- The tone bin kt and the band half-width w are those latched at the start of the capture. The
  excluded set is bin 0 and every bin whose circular distance to kt, ``min(|k - kt|, 512 - |k - kt|)``,
  is w or less.
- tone power = P(kt).
- noise-floor sum = the sum of P(k) over the bins outside the excluded set, 41 bits.
- spur power = the largest P(k) outside the excluded set, and spur bin its lowest such k. Both are
  0 if every bin is excluded.
- tone phase = the angle of X(kt) in units of 2 pi / 65,536, from a vectoring CORDIC.

CORDIC. x and y start as X(kt).re x 4 and X(kt).im x 4 (20-bit signed numbers) and z as 0. If x is
negative, x and y are negated and z starts at 32,768. Then for i = 0 to 13: if y is 0 or more,
x = x + (y >>> i), y = y - (x >>> i) (both from the old x and y) and z = z + A(i), otherwise
x = x - (y >>> i), y = y + (x >>> i) and z = z - A(i). A(i) = round(65,536 atan(2^-i) / (2 pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The tone phase is z modulo 65,536.

The tone bin, band and phase code are latched with the bank pair when its capture is armed. The
analysis and the compare of that step use only this copy, because the stepper has moved to the next
step by then.

Sequencer
---------

The sequencer follows the split of datapath and control automaton of Processor module design,
section 3.1: a control unit with forced addressing and a shortened microword. Each 64-bit
microword carries operation fields, a condition select X and a next address B. If X is 0 the
next address is B, otherwise B plus the value of condition X. The format, operations, sources and
conditions are in the interface note.

Reset puts the sequencer in HALT: no fetch, a no-op in the microword register, every strobe and the
alarm low. A microword that branches to itself on a false condition is held in the microword
register without reading the RAM. This is the waiting state of the idle power target, and the
microprogram RAM and the datapath clock are then stopped.

A typical step program: STEP with the tone of the step, wait a settling time on TIMER, CAPTURE,
wait for analysis done of the previous step, compare each channel's tone power, phase error, spur
and noise against limits words, STORE the results, TRIM, ALARM, then loop.

Clocks and modes
----------------

Every clock comes from its own source, and the sources are asynchronous to one another. Setup
uncertainty is 3% of each period, and hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock (SDC name = port)
     - Period
     - Setup uncertainty
     - Clocks
   * - ``clk_fast``
     - 1.111 ns
     - 33 ps
     - The core in fast, its side of the core mux, the presence monitor of clk_safe
   * - ``clk_safe``
     - 2.5 ns
     - 75 ps
     - The core in mon and after reset, its side of the core mux, the presence monitor of
       clk_fast
   * - ``clk_cap``
     - 6.25 ns
     - 188 ps
     - Frame counter and the write sides of the four capture FIFOs
   * - ``pclk``
     - 10 ns
     - 300 ps
     - ``apb_regs``
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - Every flop in shift

The core clock is a net behind the core mux, not an SDC clock.

Core clock mux
~~~~~~~~~~~~~~

The core mux has three sources, clk_fast, clk_safe and scan_clk, and each passes its own clock
gate (ICG). The three gate outputs are joined in one AO221. The clk_fast and clk_safe gate outputs
each enter an AND pair with a mask input (low masks the source), and the scan_clk gate output
enters the single OR input. ``test_mode``, which is static in test, opens the scan_clk gate and
closes the other two. No separate scan mux sits in the core path, so the clock passes only the mux
gate, the joining cell and a root gate before its tree.

After rst_n the core runs on clk_safe. The select request asks for clk_fast once clk_fast has been
seen running and neither ``mon_req`` nor CTRL.MON is set, and asks for clk_safe when either is set
or clk_fast is lost. rst_n resets only the request.

Switching is break-before-make. Each side synchronizes the request and the other side's gate
enable with two flops of its own clock. The side in use drops its enable first, and the new side
raises its enable only after it has seen the old enable low. The core clock is stopped for at most
four cycles of the new clock (10 ns on a switch to clk_safe, 4.4 ns to clk_fast), and the 8-entry
capture FIFOs take the 1.6 samples that arrive in 10 ns. An RTL assertion checks in every run that
no two gate enables of the mux are high together.

Presence monitors
~~~~~~~~~~~~~~~~~

Each of clk_fast and clk_safe is watched by a monitor on the other. A source is lost when its
monitor sees no edge of it for 8 cycles of the monitoring clock. FAST_LOST and SAFE_LOST in STATUS
show the two flags. The loss of the source in use is handled by these rules:

- The lost source's gate enable is forced low first. Its mask is applied three monitor cycles
  later, and the switch then completes without that source's handshake. The delay keeps the mask
  from cutting a pulse of a clock that is still running, because three monitor cycles (3.3 ns for
  clk_fast watching clk_safe, 7.5 ns for clk_safe watching clk_fast) are longer than the high phase
  of the watched clock (1.25 ns and 0.56 ns), after which its gate output stays low.
- The mask is released only after the lost clock has toggled with its enable low. The gate then
  holds a low output, whatever level the clock stopped at, so the release cannot pass a partial
  pulse.
- The clk_safe loss flag acts only after clk_fast has been seen running since rst_n. The flag
  comes from the clk_fast side, which rst_n cannot clear while clk_fast is stopped, and a stale
  flag would otherwise mask clk_safe and leave the core without a clock.

Modes
~~~~~

The three modes close on one routed database. The SDC of each mode defines only the port clocks
and selects the core clock by case analysis on the mask inputs of the joining cell. The gate
enables of the mux are never set by case analysis, so the clock-gating checks of every mux gate
and root gate stay in the fast and mon analyses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core clock
     - Clocks defined
     - Case analysis
   * - ``fast``
     - clk_fast
     - clk_fast, clk_safe, clk_cap, pclk
     - ``test_mode`` 0, ``scan_en`` 0, clk_fast mask input 1, clk_safe mask input 0
   * - ``mon``
     - clk_safe
     - clk_fast, clk_safe, clk_cap, pclk
     - ``test_mode`` 0, ``scan_en`` 0, clk_fast mask input 0, clk_safe mask input 1
   * - ``shift``
     - scan_clk
     - scan_clk
     - ``test_mode`` 1, ``scan_en`` 1

Paths from the mask flops into the joining cell are not timed, since the mask pins are held by
case analysis. This holds because a mask changes only while the masked gate output is low.

Root clock gates and scan muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Root clock gates sit right after the core mux, near the die centre. Each is an ICG whose test
enable is ``scan_en``, so every gate is open in shift. Each enable is the registered enable of its
unit, ORed with the synchronized reset of its domain, so that a synchronous reset reaches every
flop behind a closed gate. The gates of units with APB-visible RAMs are also opened by a pending
APB access to one of those RAMs until it completes.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Drives
     - Enable also opened by
   * - lane 0 to lane 3
     - core
     - the lane and its four banks
     - core reset
   * - fft_control
     - core
     - fft_control, twiddle and window RAMs
     - core reset, APB access to the twiddle or window RAM
   * - analysis
     - core
     - analysis
     - core reset
   * - sequencer datapath
     - core
     - sequencer datapath, microprogram, limits and results RAMs
     - core reset, APB access to one of its RAMs
   * - FIFO read
     - core
     - core sides of the four capture FIFOs and the sample writers
     - core reset, capture reset synchronized into the core
   * - FIFO write
     - clk_cap
     - clk_cap sides of the four capture FIFOs
     - capture reset, core reset synchronized into clk_cap

The sequencer wait logic, the register file, the core side of the APB handshake, the gate-enable
registers, the mux with its monitors, the frame counter and ``apb_regs`` are never gated. They are
what runs in the idle state.

The idle state is the sequencer's waiting microword with no capture armed and no FFT or analysis
running. In it every root gate is closed:

.. list-table::
   :header-rows: 1

   * - Gate
     - In the idle state
   * - lane 0 to lane 3
     - closed
   * - fft_control
     - closed, and open only for an APB access to the twiddle or window RAM
   * - analysis
     - closed
   * - sequencer datapath
     - closed, and open only for an APB access to one of its RAMs, until the ungated wait logic
       ends the wait
   * - FIFO read
     - closed
   * - FIFO write
     - closed, since no capture is armed (the frame counter keeps counting on clk_cap)

Register accesses over APB open no gate. The gates close within a few cycles of the last
activity, long before the sequencer has been seen waiting from outside, so no root gate passes an
edge while the engine idles. The clock sources and the ungated logic above are what remains of the
idle power.

Every other domain has its own static scan mux, selected by ``test_mode``: clk_cap, pclk, and the
clk_fast and clk_safe sides of the core mux (their synchronizers and monitors). In shift every
flop thus shifts on scan_clk, through the core mux or through one of these muxes.

Resets
------

Every flop is reset synchronously. Each reset port is asynchronous and is synchronized by two
flops in each clock domain that it clears. The FIFOs and the APB handshake also take the partner
side's synchronized reset, so one reset alone empties a FIFO or aborts a handshake from both sides.

.. list-table::
   :header-rows: 1

   * - Reset port
     - Synchronized in
     - Passed on to
   * - ``rst_n``
     - clk_fast, clk_safe, core clock
     - clk_cap (FIFO write sides), pclk (APB handshake)
   * - ``cap_rst_n``
     - clk_cap
     - core clock (FIFO read sides, capture fault)
   * - ``apb_presetn``
     - pclk
     - core clock (APB handshake)

The minimum lengths of the interface note are derived below, in cycles of the slowest clock of
the domain that the reset clears. The items are added, which gives an upper bound.

- A synchronizer samples an asynchronous reset cleanly only if the reset spans two of its cycles,
  because one edge can fall on the reset's own edge and resolve either way.
- A partner side samples the synchronized reset in the same way, so the reset must last two
  cycles of the partner clock, plus one for a root gate behind it.
- A root gate passes its first edge one cycle after its enable rises.
- The core clock can be stopped by a switch for up to four clk_safe cycles, and the core
  synchronizers see nothing in that time.
- A margin of two cycles is added to every reset.

.. list-table:: rst_n, in clk_safe cycles of 2.5 ns
   :header-rows: 1

   * - Item
     - ns
     - Cycles
   * - Core clock stopped by a switch in progress
     - 10
     - 4
   * - Core synchronizer, two stages
     - 5
     - 2
   * - Partner: pclk side of the handshake, 2 pclk cycles (the clk_cap side needs 2 clk_cap
       cycles and its gate, 18.75 ns)
     - 20
     - 8
   * - Core root gate latency and first clearing edge, inside the partner's time
     - 
     - 0
   * - Margin
     - 5
     - 2
   * - Minimum length
     - 40
     - 16

.. list-table:: cap_rst_n, in clk_cap cycles of 6.25 ns
   :header-rows: 1

   * - Item
     - ns
     - Cycles
   * - clk_cap synchronizer, two stages
     - 12.5
     - 2
   * - FIFO write gate latency
     - 6.25
     - 1
   * - Partner: core read side, 2 clk_safe cycles, its gate and a switch of 4 clk_safe cycles,
       17.5 ns rounded up
     - 18.75
     - 3
   * - Margin
     - 12.5
     - 2
   * - Minimum length
     - 50
     - 8

.. list-table:: apb_presetn, in pclk cycles of 10 ns
   :header-rows: 1

   * - Item
     - ns
     - Cycles
   * - pclk synchronizer, two stages
     - 20
     - 2
   * - Gate latency (pclk is not gated)
     - 0
     - 0
   * - Partner: core side of the handshake, 2 clk_safe cycles and a switch of 4 clk_safe
       cycles, 15 ns rounded up
     - 20
     - 2
   * - Margin
     - 20
     - 2
   * - Sum
     - 60
     - 6

The sum for apb_presetn is 6 cycles, and the interface note asks for 8, which leaves two cycles
more than the margin.

clk_fast-side flops (its synchronizers and the monitor of clk_safe) are cleared only while
clk_fast runs. rst_n with clk_fast stopped therefore leaves them as they were, which is why the
clk_safe loss flag waits for clk_fast to be seen running.

Floorplan
---------

The outline is a rectangle of 1.3:1, width to height, at 53% starting utilization. The main sizes
follow from the macros and a cell-area estimate. The first synthesis corrects the estimate.

.. list-table:: SRAM area
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_256x32 (banks, twiddle, window, limits)
     - 19
     - 8.36 x 42
     - 19 x 351.12 = 6,671.28
   * - fakeram_256x64 (microprogram)
     - 1
     - 16.72 x 42
     - 702.24
   * - fakeram7_128x64 (results)
     - 1
     - 16.72 x 21.6
     - 361.15
   * - All
     - 21
     - 
     - 7,734.67

The cell area assumes about 47,000 placed cells, of which about 8,000 are scan flops:
8,000 x 0.3645 um2 (SDFHx1) = 2,916 um2, and 39,000 other cells at an average of 0.115 um2
(between a NAND2xp5 and a full adder) = 4,485 um2, about 7,400 um2 in all.

.. list-table:: Core size
   :header-rows: 1

   * - Quantity
     - Value
   * - SRAM and cell area
     - 7,735 + 7,400 = 15,135 um2
   * - Core area at 53%
     - 15,135 / 0.53 = 28,556 um2
   * - Height, sqrt(28,556 / 1.3)
     - 148.2 um, 549 rows of 0.27 um = 148.23 um
   * - Width, 1.3 x height
     - 192.7 um, 3,568 sites of 0.054 um = 192.67 um
   * - Free area for cells
     - 28,560 - 7,735 = 20,825 um2, of which the cells fill 36%

::

   north  [lane 0 banks B0>|<B1 B2>|<B3] [lane 1 banks ...]   [microprogram][results]
   west   capture FIFOs   butterflies 0, 1   [twiddle][window]   sequencer   east
   cap_*                  butterflies 2, 3   fft_control         stepper     rf_*, alarm
                                             analysis            apb_regs
   south  [lane 2 banks B0>|<B1 B2>|<B3] [lane 3 banks ...]   [limits]
          apb_*, clocks and resets near the middle, mon_*, scan_*, test_mode

- The banks stand upright in rows along the north and south edges, flush with the core edge. The
  fakeram pins are all on the left edge on M4, read data at the bottom and address, enables and
  clock at the top. The banks of a pair face each other across a pin channel of about 12 um,
  where the lane's bank registers sit. The south row is R0 and MY, and the north row MX and
  R180, so the clock and address pins of every bank face the centre band.
- A row holds two lanes: 2 x 2 x (8.36 + 12 + 8.36) = 114.9 um. The north row adds the
  microprogram and results RAMs (33.4 um) and the south row the limits RAM (8.4 um), 148.3 um
  and 123.3 um of the 192.7 um width.
- The two rows take 84 um of the height and leave a centre band of 64 um. The twiddle and window
  RAMs (42 um tall) stand in it near the die centre with their pins toward fft_control, so the
  four lanes are about equally far from them. The three sequencer RAMs sit at the east end, near
  the east outputs and the APB corner.
- The core mux and the root gates sit near the centre, above the clock ports in the middle of the
  south edge.
- Halos and soft blockages keep logic out of the mouths of the pin channels. Macro positions,
  pins and blockages are found by query in the floorplan scripts.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - west
     - capture: ``clk_cap``, ``cap_rst_n``, ``cap_valid``, ``cap_i0`` to ``cap_q3``
     - 1 + 1 + 4 + 8 x 16 = 134
   * - east
     - RF control and ``alarm``
     - 24 + 8 + 1 + 8 + 16 + 1 + 1 = 59
   * - south
     - APB (83), clocks, reset and monitor (5), scan and test (19)
     - 107

The 134 west pins fit in the 64 um centre band at a pitch of 0.48 um (ten M4 tracks), so none
needs to sit beside a bank row.

Power grid
----------

The grid runs from M1 to M9 and is fed only at the block's M9 supply pins.

.. list-table:: Power grid as laid out
   :header-rows: 1

   * - Layer
     - Shape
     - Width, spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over rows and SRAMs, crossing the SRAMs' M4 supply bars
     - 0.216, 0.072
     - 5.4
   * - M6
     - horizontal straps
     - 0.288, 0.096
     - 5.4
   * - M7
     - vertical straps
     - 0.544, 0.544
     - 10.8
   * - M8, M9
     - mesh, M9 pins along the whole height
     - 1.6, 1.6
     - 21.6

- The M6 to M7 and M8 to M9 via arrays use cut pitches of 0.078 and 0.114 um, since pdngen's
  default arrays break the deck's cut spacing.
- The SRAMs are joined by their own macro grid, M4 to M5 only, with a 1 um halo.
- The chip grid lands on each M9 pin at the block's strap pitch, so the IR analysis feeds each
  rail at 63 points, one every 21.6 um along each of its nine M9 pins.

The static IR limit is 2.5% of each rail, 17.5 mV at 0.7 V, measured from the M9 pins. The
analysis takes the SRAM power from the kit's SRAM model with the workload's activity, which gives
about 2.55 mW for a macro accessed in every cycle, above the estimates of 1.5 mW for a 256x32 and
2.5 mW for a 256x64 or 128x64 macro.

The first routed run dropped 3.7%, most of it in the M5 to M6 vias and along the M6 and M7
straps. The M5 straps were widened to two tracks (0.216 um) and the M7 pitch halved to 10.8 um,
which took the drop to 2.12% on VDD and 1.82% on VSS with the kit's SRAM power (run record of R4
with the corrected SRAM power).

Clock tree as laid out
----------------------

- Every clock port has a BUFx12f buffer at the pin. The core mux (an AO221) and the root gates
  sit at the free point nearest the die centre, and ``core_trunk`` (BUFx16f) drives the root
  gates and the ungated branch.
- Below each root gate and on each domain the tree builder makes one tree of SLVT BUFx12f
  buffers, with clusters of at most 20 sinks within 25 um. Its dummy loads are not taken as
  leaves.
- Each SRAM clock pin gets its own leaf buffer, hung on the parent of the nearest leaf of its own
  tree, so that it is clocked with the registers around it.
- Short branches are padded at their tap to the longest branch of their root.
- After the timing ECO, every tree buffer of the core clock below ``core_trunk`` moves to its LVT
  twin (same footprint and wires). The LVT BUFx12f has about a quarter less internal energy and
  far less leakage, which matters for the ungated branch that toggles in every idle cycle and for
  the gated tree that leaks while its gates are closed. The trunk, the root gates and the free
  tap keep SLVT, so every branch changes at the same depth. It adds about 23 ps of insertion and
  4 ps of core skew (trial on R5's database).
- Clock nets are routed on M4 to M7, and their wires are estimated at M5's resistance during the
  tree and placement repair. The trunk is not forced onto M6 and M7, since M4 to M7 meets the skew
  and insertion targets.

Timing budgets
--------------

The figures are at SS (0.63 V, 100 C), with 5% OCV, and in fast unless noted. The SRAM figures
rest on a typical-only timing view and are estimates.

.. list-table:: Pipeline stage at 900 MHz
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty, 3%
     - -33
   * - Scan flop clock to QN (SDFHx1)
     - -85
   * - Scan flop setup
     - -25
   * - OCV on logic and wire, 5% of 850
     - -43
   * - OCV on the clock path below the last common point, 10% of about 150
     - -15
   * - Local skew
     - -60
   * - Left for logic and wire
     - 850

The butterfly pipeline is split to 850 ps a stage.

- An SRAM read takes 218 ps from clock to output, or 218 x 1.1 = 240 ps with the 10% derate of a
  typical-only view. The read data is registered next to the bank.
- The write stage is the tightest. The bank input mux, the hold buffers on the SRAM inputs
  (about 50 ps of hold at every corner) and 50 x 1.1 = 55 ps of derated SRAM setup come out of
  the same 850 ps.
- East output budgets count from the mean clock arrival at the launching registers. In fast
  they leave 1,111 - 33 - 500 = 578 ps, about 550 ps after OCV, for the flop, buffer and wire, so
  the launching flops sit by the east edge. In mon they leave 2,500 - 75 - 1,100 = 1,325 ps.
- Capture inputs are timed against the clk_cap pin. Setup has 6,250 - 188 - 2,800 = 3,262 ps
  plus the clk_cap insertion, less the flop setup. Hold needs a data delay about equal to the
  clk_cap insertion, because the minimum input delay is 0.
- APB inputs have 10,000 - 300 - 4,000 = 5,700 ps and outputs 10,000 - 300 - 4,500 = 5,200 ps.

.. list-table:: Clock insertion from the clk_fast port
   :header-rows: 1

   * - Stage
     - ps
   * - Input buffer
     - 40
   * - Mux gate and joining AO221
     - 70
   * - Root gate
     - 32
   * - Trunk and tree
     - 180
   * - All
     - 322, about 325 against 350

The clk_safe and scan_clk paths into the core have the same structure. The cells from the ports
to the root gates are SLVT. Skew is at most 80 ps in every domain, and the short gated branches
near the root are padded to the lanes' length. The signed-off layout (R6) has 317.6 ps of
insertion from clk_fast and 324.9 ps from scan_clk in shift, with the core tree on LVT.

Worst setup path
~~~~~~~~~~~~~~~~

In release 1.0 the worst setup path in fast at SS has +12.0 ps (sign-off setup report of fast at
SS, ``build/signoff/gusli_cal/timing/fast/SS/setup.rpt``). It starts at
``lane[1].fft_unit.window_pass``, the lane's copy of the pass kind, which changes only between
passes, and ends in the first multiplier stage at ``partial_high[2][23]``. The next worst paths
start at ``coefficient_stage`` (+12.1 ps into ``partial_low``) and at ``window_pass`` again. Both
registers feed the select in ``butterfly`` that gives products 0 and 2 their window or twiddle
half, and the select sits ahead of the partial products.

The path is limited by the select's fanout and its wire across the multiplier. ``window_pass``
drives a BUFx6f and an INVx8, and then one BUFx24 drives 55 loads (53.5 fF). The select reaches
those loads 150 ps after the clock edge at ``window_pass``, and the rest of the path is the
partial-product logic. A faster grade would take the select off this path, for example in one
of these ways:

- A copy of the select register for each partial-product group, so that each copy drives a few
  loads next to its group.
- The multipliers of products 0 and 2 chosen ahead of the coefficient register, in registers of
  their own, as the factor registers of the same stage already are. The pass kind settles at
  least three cycles before the first operands reach the multipliers, so the earlier choice is
  exact, and the select leaves the multiplier path.

Idle power
----------

The idle target compares standard cells only. ``scripts/idle_power`` runs ``workload`` on the
netlist of the routed database, takes the toggles of every net in the busy window
(``busy_start_ns`` to ``busy_end_ns``) and in the idle window (``idle_start_ns`` to
``idle_end_ns``), and reports both windows with OpenSTA on the extracted parasitics, leakage
included. The idle power must be at most 14% of the busy power at SS and at TT. SS at 100 C is
the kit's only hot corner, where leakage is about eight times that at TT, and the thermal budget
of the package is decided there.

With every root gate closed, what remains is the leakage of every cell, the core clock from the
ports to the root gates, the ungated branch of the core clock with its 849 never-gated sinks
spread over the die, and the clk_cap and pclk domains. The script prints the idle power at SS by
threshold flavour and by these sources, and each unit's logic is one source.

Leakage recovery
~~~~~~~~~~~~~~~~

After the timing ECO, ``flow/recover.tcl`` moves data cells that have setup slack to spare to a
higher threshold: SLVT to RVT, or to LVT where RVT is too slow, and LVT to RVT. The three flavours
of an ASAP7 cell have the same size, pins and M1 obstructions in the kit's LEF and differ only in
the threshold implant, so a swap needs no placement or routing and the ECO stage's SPEF stays
valid. A cell with a pin on a clock net keeps its master (tree buffers and dummy loads, clock
gates, the muxes and the port buffers), which keeps skew and insertion delay as built, and so
does a dont_touch cell. A register may move, since its clock pin capacitance changes by about 3%.

The step runs one session per mode. Fast is the binding mode and makes the swaps, in rounds from
cells with 400 ps to spare down to 8 ps. After each round every swap of that round on a path below
the margin, or on a net that now breaks a slew or capacitance limit, is taken back, until no path
is below it. Mon and then shift take back any swapped cell on a path that they find below the
margin. The step fails if setup or hold ends below its margin, or if slew or capacitance
violations are added.

- Setup must keep 12 ps at SS. On R4 the sign-off command's timing was 2.1 ps below the flow's
  (25.7 against 27.8 ps), which leaves about 10 ps there.
- Hold must keep 5 ps, or its value before the step where that was lower. Sign-off's hold on R4
  was 4.1 ps below the flow's. Slower data cells can only add hold slack.

.. list-table:: Recovery on the R4 ECO database
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Leakage, idle window, SS / TT (mW)
     - 0.935 / 0.121
     - 0.319 / 0.040
   * - Idle power, SS (mW)
     - 2.781 of 15.712
     - 2.114 of 14.269
   * - Idle power as a share of full load, SS / TT
     - 17.70% / 13.04%
     - 14.82% / 12.90%
   * - Setup WNS at SS, fast / mon / shift (ps)
     - +27.8 / +445.5 / +877.2
     - +12.0 / +419.5 / +850.7
   * - Hold WNS at FF, fast / mon / shift (ps)
     - +8.2 / +8.2 / +7.9
     - +9.4 / +9.4 / +9.4
   * - Core skew and insertion from clk_fast, SS (ps)
     - 77.3, 300.3
     - 77.2, 300.3
   * - SLVT share of 69,559 cells
     - 16.82%
     - 1.30%

Fast moved 43,172 cells from LVT to RVT, 10,369 from SLVT to RVT and 422 from SLVT to LVT. Mon
and shift took none back. Of the 907 SLVT cells left, 607 are in the clock network. On the
recovered database the sign-off command's slack check gave +12.0 ps of setup and +9.4 ps of
hold, and its electrical and clock checks passed.

In release 1.0 the step took setup in fast from +21.8 to +12.0 ps at SS, and mon and shift took
no swap back (``build/flow/reports/7_recover_fast_summary.txt`` and the mon and shift summaries).
The 12 ps is the floor that recovery keeps by design, not what the layout could reach. A cell is
offered a higher threshold only while its worst path keeps 12 ps plus the round's budget, and a
swap that leaves any path below 12 ps is taken back, so the slack of every path with swapped
cells is spent down to the margin. The five worst clk_fast paths of the sign-off setup report
lie between +12.0 and +12.3 ps.

This is what the margin leaves for the ECO and later changes:

- The release 1.1 ECO, a functional one, adds its logic in the register file, off the FFT
  path, so it does not use the margin of that path.
- A change on the FFT path has to gain its slack back by undoing swaps on that path. A threshold
  swap keeps the footprint and the wiring, so this needs no placement or routing. The SLVT share
  after recovery, 0.69%, leaves room for it under the 25% limit.

Idle power of the signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Recovery alone left the idle power at SS at 14.4% on R5, and the largest part was the ungated
branch of the core clock, whose SLVT BUFx12f buffers toggle in every idle cycle. The core tree
below the trunk therefore moves to LVT ahead of recovery (Clock tree as laid out). On R6:

.. list-table:: Idle power of R6 (workload windows)
   :header-rows: 1

   * - Corner
     - Busy (mW)
     - Idle (mW)
     - Idle share
   * - TT
     - 16.522
     - 1.993
     - 12.06%
   * - SS
     - 13.291
     - 1.797
     - 13.52%

.. list-table:: Idle power of R6 at SS, largest sources
   :header-rows: 1

   * - Source
     - Dynamic (mW)
     - Leakage (mW)
   * - Ungated branch of the core clock, 85 cells
     - 0.640
     - 0.004
   * - Never-gated registers of the register file
     - 0.304
     - 0.004
   * - Core sides of the four capture units
     - 0.150
     - 0.007
   * - clk_cap logic and tree
     - 0.114
     - 0.033
   * - Sequencer wait logic
     - 0.102
     - 0.003
   * - APB core side, clock control and stepper
     - 0.165
     - 0.002
   * - FFT lanes, left on LVT and SLVT by timing
     - 0
     - 0.121
   * - Gated core tree (behind the root gates), 471 cells
     - 0
     - 0.016

Verification
------------

The reference model in ``model/`` computes the FFT, the block floating point, the analysis and the
CORDIC exactly as defined above, and runs the microprogram of each case. It writes every case's
inputs and expected results into ``tests/cases/``. The self-checking testbench drives the ports as
the interface note gives them and compares results, trims, RF words and alarm with the model. The
assertion that no two gate enables of the core mux are high together is checked in every run.

Every run also checks that ``mon_ack`` changes only within 1 ns after a rising edge of clk_safe.
The window holds the clk_safe insertion delay, clock to output and the output buffer of a netlist
with delays, and it ends before the falling edge of clk_safe. The ``clock_switch`` and
``fast_loss`` runs also check how many changes were judged.

Break before make is timed at the RF outputs in ``clock_switch``. Two STEP words that branch to
each other pulse rf_update in every microword while the core is switched 48 times, and every
output change must fall on a rising edge of clk_fast or clk_safe. The new side opens its gate no
earlier than the fourth edge of its own clock after the old enable falls, behind two synchronizer
flops and its enable flop. The core clock therefore stops for more than three cycles of the new
clock (7.5 ns to clk_safe, 3.33 ns to clk_fast), and for at most four. An output change on one
clock that follows a change on the other must lie more than three cycles of the new clock later.
It may lie at most four cycles of the new clock and two clk_safe cycles later, because two edges
of every four-cycle microword move no output. At least 20 stops in each direction must be judged.
A change on coincident edges of the two clocks leaves the next stop unjudged.

The FFT time is measured at the ports in ``workload``. After the sweep the testbench runs a
short program that captures once and issues a STEP right after it finds capture done and another
right after it finds FFT done. A held waiting microword looks at its condition once a microword,
so each find lags its event by 0 to 3 core cycles, and both finds fall on the same four-cycle grid.
The number of core cycles between the two ``rf_update`` strobes plus one is therefore the FFT time
as defined under FFT (2,633) or four cycles more (2,637), depending on the phase of the first find.
The run fails above 2,650 and prints ``FIGURE fft_cycles N``. It also prints FFT_CYCLES (2,630) as
``FIGURE fft_register_cycles N``.

The idle clock gates need a white-box check, because a gate that stays open changes no port.
The main testbench works from the ports alone. ``tb/gusli_cal_probes.sv`` adds a probe to the kit
cell of every root gate, and a build of the testbench with that file runs ``workload`` with the
probes in the coverage and mutant runs. The probes count rising edges of each gated clock of the
table under Root clock gates between ``idle_start_ns`` and ``idle_end_ns``, and the run fails if
any of the nine gates passes one edge or cannot be found by its instance name. The probes find
the gates in the RTL and in the flattened netlists of the mutant runs. Gate-level simulation
turns the cells into expressions, so the probe build is not run there. Without the probes the
testbench prints a note in place of this check.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Sustained sweep with a new tone bin and phase code in every step, results read over APB
       while the sequencer rewrites them, an idle window in the waiting state with every root
       gate closed. Prints the FFT time and gives the activity for power.
   * - ``clock_switch``
     - FAST to MON and back during a measurement, by ``mon_req`` and by CTRL.MON, results equal
       to the model. The stop of the core clock in 24 switch pairs at random phases.
   * - ``fast_loss``
     - clk_fast stopped low and then high during a capture: switch to MON, ``mon_ack``, repeated
       capture, mask release after clk_fast returns.
   * - ``reset_alone``
     - Each reset alone in mid-traffic (rst_n in MON after loading the RAMs, which read back
       unchanged), and an access in the first cycle after each reset ends.
   * - ``reset_min``
     - Every reset at its minimum length, alone and together, from random start states with every
       gate enable at 0, in each cycle of a transfer between clocks, and power-up with clk_fast
       stopped.
   * - ``apb_errors``
     - Refused and reserved accesses, the 64-pclk time-out with the core clock stopped, PSLVERR
       on every access until the late answer returns.
   * - ``fullscale``
     - Full-scale tone under a rectangular and a Hann window, bit for bit with the model.
   * - ``capture_fault``
     - cap_rst_n alone in mid-capture and a missing sample: fault seen, capture repeated by the
       microprogram, frame alignment kept, DROP_COUNT. The sample of the first frame start lost
       on channel 0, on channel 3, on every channel and by a full FIFO on channel 2, with a first
       frame unlike the others: the late channel's kept results from the next frame, fault and
       retry, and no fault when every channel misses it.
   * - ``failing``
     - A step outside its limits: FAIL, alarm, ALARM_CLR, trims.
   * - ``halt_load``
     - Microprogram, twiddle and window loaded while halted and idle, refused outside HALT, RUN
       from ENTRY, FAIL held without alarm until the ALARM microword.
   * - ``datapath``
     - Analysis fields held across the next step's capture and FFT, reset values of every
       register, and APB reads of results words while the microprogram stores all 128 words
       eight times.

Release 1.1 change
------------------

Release 1.1 adds the latched clock-loss bits of the interface note (STATUS[11], STATUS[12] and
CTRL[6]) to ``register_file``. It is built as a functional ECO on release 1.0's routed database.
``rtl/``, ``tb/`` and release 1.0's flow scripts stay as they are, so ``make`` still rebuilds
release 1.0. The RTL and bench changes are patches (``eco/rtl.patch``, ``eco/tb.patch``), applied to
copies under ``build/eco``, and the change is signed off by its own configuration,
``signoff/gusli_cal_eco.toml``, which includes the locked limits.

The stages run in this order:

- Synthesis of the patched RTL to ``build/eco/1_synth.v``, with release 1.0's script, so every
  register keeps its name.
- The functional patch (``eco/cones.py``). The endpoints whose cone changed are found by
  structure, and only those whose function differs, proved with z3, get the patched cone. A node
  of that cone is taken from the database where a released net of equal function, also proved,
  still exists. The rest of the cone is new.
- ``e1_netlist`` (``eco/netlist.tcl``). The new cells and flops are added, the flops as scan
  twins that join one scan chain as a group, and cells left without loads are swept.
- ``e2_place`` (``eco/place.tcl``). The new cells are legalized with every released cell locked.
- ``e3_route`` (``eco/route.tcl``). The nets on new cells and the released nets that lost a pin
  are routed again, global and detailed, and the fill is put back.
- ``e4`` repair rounds. Release 1.0's ``flow/eco.tcl`` runs in shift, mon and fast on extracted
  parasitics, on the one database.
- ``7_final``, the netlist, the GDS and the views, all from the ECO database.

Release 1.0's base layout has no spare cells, so the new cells are placed in the base layers and
the change is not a metal-only ECO.

Release 2.0: compact derivative
-------------------------------

Release 2.0 is release 1.1's function for a slot with less room. The RTL with the release 1.1
patch, its bench, the ports and their edges, the modes, clocks, constraints and limits stay as
they are. Only the outline changes: 1.3:1 at 60% starting utilization, which replaces the 53% of
releases 1.0 and 1.1 for this configuration alone, with the die at most 27,000 um2. The block is
laid out again from synthesis as a new base, so it also carries spare cells for later metal-only
changes. It is signed off by ``signoff/gusli_cal_compact.toml``, which includes the locked
``gusli_cal_compact.limits.toml``, and built by ``make VARIANT=compact`` in ``build/compact``.

Outline
~~~~~~~

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells and SRAMs (the patched RTL's synthesis)
     - 8,009.7 + 7,734.7 = 15,744.4 um2
   * - Core area at 60%
     - 15,744.4 / 0.60 = 26,241 um2
   * - Width, sqrt(26,241 x 1.3), snapped down to sites
     - 184.70 um, 3,420 sites of 0.054 um = 184.680 um
   * - Height, width / 1.3, snapped down to rows
     - 142.06 um, 526 rows of 0.27 um = 142.020 um
   * - Die, with 1.08 um on each side
     - 186.840 x 144.180 um = 26,938.6 um2, 11.4% less than release 1.0's 30,389 um2
   * - Starting utilization
     - 60.0%

Floorplan
~~~~~~~~~

The structure of release 1.0 stays, because the data flow does not change: bank rows flush with
the north and south core edges, twiddle and window near the centre, the three sequencer SRAMs at
the east end, and the clock ports at the middle of the south edge. What changes is the space
around the SRAMs, which does not shrink with the outline. With release 1.0's 2 um halos on every
side and 4 um between the two pairs of a lane, the SRAMs and their halos would take about
11,600 um2 of the 26,180 um2 core, and the routed cells would fill about 66% of the rest.

- The two pairs of a lane stand back to back, 1.08 um apart (4 um in release 1.0). Their backs
  carry no pins, and the tap step cuts the rows between them either way.
- Sides with pins keep the 2 um halo, since cells against the pins would block their access.
  Sides without pins keep 1 um, and the back of a pair half its gap. The tap step cuts the rows
  2 um to each side of an SRAM and 1 um above and below it.
- A lane is 4 x 8.36 + 2 x 12 + 1.08 = 58.52 um wide. The row is the capture margin of 10 um, two
  lanes, two lane gaps and the 16.72 um sequencer column, so each lane gap is 20.46 um.
- The bank rows take 84 um of the height and leave a centre band of 58.0 um. The 42 um twiddle
  and window SRAMs stand in its middle with 8.01 um above and below them, of which 6.01 um are
  rows once both halos are out.

.. list-table:: Area left for cells (row area less the halos on rows)
   :header-rows: 1

   * - Quantity
     - Release 1.0
     - Release 2.0
   * - Core
     - 29,634 um2
     - 26,228 um2
   * - Area left for cells
     - 17,933 um2
     - 16,031 um2
   * - Synthesized cells, fill at global placement
     - 44.9%
     - 50.2%
   * - Cells after scan and spares, fill
     - 48.5%
     - 54.8% (63 groups)

Release 1.0 grew by 15.7% from global placement to the routed database (8,049 to 9,310 um2 of
cells), almost all of it scan flops, clock tree and hold buffers. At that growth release 2.0's
routed cells fill about 58% of the area left for them, plus about 0.4 points of spare cells. C4's
routed cells (9,395 um2 with the spares) fill 58.6%. The
floorplan check holds the fill to at most 53% before repair and 62% at the placed and scan
stages, and the utilization to 60 +/- 3 points before repair and at most 68% after.

Placement pads each cell by one site on either side, as in release 1.0. The synthesized cells
with their padding take 62% of the area left for cells (55% in release 1.0, at a density of
0.62), so the density target is 0.70, the same ratio above the padded fill.

Pins
~~~~

The pin plan is release 1.0's on shorter edges. The 134 capture pins use the whole west edge, at
about 1.07 um, since the bank rows start 10 um inside it. The 59 RF control pins and ``alarm`` sit
on the east edge between the limits SRAM and the results SRAM, a span of 22.2 um, about 0.38 um a
pin. On the south edge the scan and test pins (19) take the 10 um west corner, the clocks, reset
and monitor pins (7) the 20.4 um gap between lanes 2 and 3, and APB (83) the 26.8 um between lane
3 and the limits SRAM, about 0.32 um a pin. Every span is above the 0.144 um that the pin placer
keeps between pins.

Power grid
~~~~~~~~~~

The same power is drawn from 11.4% less area, through the same 63 M9 feed points per rail (nine
M9 pins, seven points each along 144.2 um). Static drop in a strapped grid scales with the current
per unit area, so release 1.0's grid would drop about 2.03% x 30,389 / 26,939 = 2.29% on VDD. The
first routed run of the derivative (C2), on release 1.0's grid, dropped 2.62% on VDD, above the
2.5% limit, and 1.9% to 2.6% along the whole south bank row against 0.9% to 1.8% in the north.

We tried three grids on C2's routed database with the sign-off command's own power and solver
settings, each rebuilt in place by pdngen:

.. list-table:: Static drop on VDD of C2's database
   :header-rows: 1

   * - Grid
     - VDD drop
   * - Release 1.0's grid (as routed)
     - 2.62%
   * - M7 straps at half pitch, 5.4 um
     - 2.42%
   * - M8 straps at half pitch, 10.8 um
     - 1.30% (VSS 1.02%)

Between two M8 straps the current runs along the 0.544 um M7 straps, up to 10.8 um in release
1.0's grid. Halving the M8 pitch halves that run and doubles the M7 to M8 vias. M8 carries no
signals, so no signal track is lost, and the M9 pins and feed points stay as they are. The
derivative's grid (``flow/compact/pdn.tcl``) is release 1.0's with M8 at 10.8 um. Built from
the floorplan on with it, the clean-checkout run C3 dropped 1.30% on VDD and 1.02% on VSS. C4, with
the capture change and the microprogram and results RAMs at their estimates, drops 1.50% and
1.25%.

Spare cells
~~~~~~~~~~~

Spare cells are placed in a stage of their own (``flow/compact/spares.tcl``) after scan stitching
and before the clock tree, so that the scan stage never sees them and the tree builder is free to
build around them.

- Groups stand on a square grid of 9 by 7 over the core, 20.52 x 20.29 um, so every point of a
  grid cell is within 14.43 um of its centre. A centre that falls on an SRAM moves to the nearest
  point of the standard-cell area, and any point still farther than 14.6 um from every group gets
  a group of its own. The check holds every point of the standard-cell area to 15 um from a
  group's centre, which leaves legalization 0.4 um.
- A group holds two INVx2, one each of BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1 and AO22x1,
  one SDFHx1, and a TIELOx1 that ties every input. The kit has no multiplexer cell, so AO22 with an
  inverter serves as one. The release 1.1 patch needed 39 gates and 9 flops in a few clusters, so
  two to four groups within 30 um give such a change its gates and flops.
- 63 groups of 11 cells are 693 cells, about 1% of the 70,000 cells after the clock tree.
- Every spare is RVT and FIRM, and every output is left open. The gates, the tie cells and the tie
  nets are dont_touch. The flops are not, because a dont_touch flop stops the tree builder.
- Spare flops have their clock, scan enable, scan input and data tied low, and are on no chain
  and in no clock tree. The scan and floorplan checks skip the prefix ``spare_`` for that reason.

A spare flop that a change puts to use joins a chain in metal: its scan input takes the output of
a chain neighbour on the same leaf clock, its scan enable the nearest scan_en buffer, and the
chain list is updated. It takes a gated leaf clock, since each sink on the ungated branch of the
core clock costs about 0.76 uW in idle (0.644 mW over 849 sinks on R6).

Flow
~~~~

Release 1.0's flow scripts stay as they are, because the release 1.1 ECO is defined on them, and
release 1.0 and 1.1 keep building byte for byte. The derivative has its own floorplan
(``flow/compact/floorplan.tcl``), placement (``flow/compact/place.tcl``, which differs from
release 1.0's only in the density) and spare-cell scripts, and its own make include
(``flow/compact/compact.mk``). Release 1.0's scripts run every other stage on ``build/compact``.
Release 1.0's scan stage writes ``3_scan.odb``, which is kept as ``3_1_stitch.odb``. The spare
stage writes ``3_scan.odb``, the name under which the clock tree stage reads its input.
