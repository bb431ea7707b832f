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
(the largest absolute value of any real or imaginary part) of what it writes. The shift of the next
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
cycles from the first read of pass 0 to the last write-back of pass 9 inclusive.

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
  excluded set is bin 0 and every bin whose circular distance to kt, min(|k - kt|, 512 - |k - kt|),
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
