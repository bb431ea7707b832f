Gusli-CAL interface
===================

Gusli-CAL is seen from outside through five port groups: the capture inputs of the four receive
channels, the RF control outputs and alarm, the APB3 slave, the clock, reset and monitor ports,
and the scan ports. This note gives what is seen at each, fully enough to verify the block from
its ports. Numbers that verification needs are given here once. The FFT arithmetic and the
analysis definitions that the results depend on are in the plan.

The note describes release 1.1. Release 1.0 is the same without STATUS[11] FAST_LOSS_SEEN,
STATUS[12] SAFE_LOSS_SEEN and CTRL[6] LOSS_CLR. In release 1.0 these bits read 0, and a write of
CTRL[6] does nothing.

Ports
-----

All ports are single-bit or packed vectors. Every input is asynchronous to every clock except
where a clock is named.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_fast``
     - in
     - 1
     - own
     - Digital PLL clock, 900 MHz. Main core clock.
   * - ``clk_safe``
     - in
     - 1
     - own
     - Safety-monitor PLL clock, 400 MHz. Core clock in MON and after reset.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``mon_req``
     - in
     - 1
     - async
     - Request to run the core on ``clk_safe``.
   * - ``mon_ack``
     - out
     - 1
     - clk_safe
     - High while the core runs on ``clk_safe``. Driven by a single clk_safe flop.
   * - ``clk_cap``
     - in
     - 1
     - own
     - Forwarded capture clock, 160 MHz.
   * - ``cap_rst_n``
     - in
     - 1
     - async
     - Capture-side reset, active low.
   * - ``cap_valid[3:0]``
     - in
     - 4
     - clk_cap
     - Sample valid, one bit per channel.
   * - ``cap_i0[15:0]`` .. ``cap_i3[15:0]``
     - in
     - 16 each
     - clk_cap
     - In-phase sample, two's complement.
   * - ``cap_q0[15:0]`` .. ``cap_q3[15:0]``
     - in
     - 16 each
     - clk_cap
     - Quadrature sample, two's complement.
   * - ``rf_nco_freq[23:0]``
     - out
     - 24
     - core
     - NCO frequency word of the test tone.
   * - ``rf_phase_code[7:0]``
     - out
     - 8
     - core
     - Loopback phase code, 360/256 degrees a step.
   * - ``rf_update``
     - out
     - 1
     - core
     - One core cycle high for each STEP.
   * - ``rf_trim_addr[7:0]``
     - out
     - 8
     - core
     - Trim register address.
   * - ``rf_trim_data[15:0]``
     - out
     - 16
     - core
     - Trim value.
   * - ``rf_trim_we``
     - out
     - 1
     - core
     - One core cycle high for each trim write.
   * - ``alarm``
     - out
     - 1
     - core
     - Pass/fail alarm, high after a failed measurement.
   * - ``pclk``
     - in
     - 1
     - own
     - APB clock, 100 MHz.
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - 
     - pclk
     - APB3 request.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 
     - pclk
     - APB3 response.
   * - ``scan_clk``
     - in
     - 1
     - own
     - Scan shift clock, 100 MHz, used only with ``test_mode`` high.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Every flop then runs on ``scan_clk``. Low in functional use.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable. Low in functional use.
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan_clk
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - Scan chain outputs, low while ``test_mode`` is low.

The RF outputs change only in the core cycle in which their strobe is high and hold their value
otherwise. ``rf_nco_freq``, ``rf_phase_code``, ``rf_trim_addr`` and ``rf_trim_data`` are 0 after
reset, and every strobe and ``alarm`` are low from reset flops, before any microword has run.

A strobe is high for one core cycle, which is one ``clk_fast`` period (1.11 ns) in FAST and one
``clk_safe`` period (2.5 ns) in MON. If a clock switch starts while a strobe is high, the core
clock pauses for the break-before-make gap, and the strobe stays high until the next core edge.
Such a strobe is wider than either period but never wider than 15 ns, which the testbench checks
on every strobe. If the core clock stops under a strobe, the strobe ends at the first core edge on
the clock that takes over, at most 45 ns after the last edge of the stopped clock. The loss report,
the mask and the opening of the other gate take up to 18 cycles of the monitoring clock, which is
45 ns for a loss of ``clk_fast`` and 20 ns for a loss of ``clk_safe``. The RF control must
therefore take each strobe by its rising edge, synchronized into its own clock, and must not rely
on its width.

Capture interface
-----------------

Each channel delivers one sample per ``clk_cap`` cycle in which its ``cap_valid`` bit is high.
The front end is expected to deliver a sample in every cycle.

A frame counter counts ``clk_cap`` cycles modulo 512. It is never gated and is cleared only by
``cap_rst_n``. The sample presented in the cycle in which the counter reads 0 is the frame start.
After ``cap_rst_n`` is released, the counter reads 0 in the third rising edge of ``clk_cap`` at
which ``cap_rst_n`` is sampled high, and the sample taken at that edge is the frame start. The
counter counts up by one at each rising edge after that. A capture takes 512 consecutive samples
of every channel starting at a frame start. Sample m of the capture (m = 0 to 511) is the sample
of frame count m.

A capture begins at the first frame start after the arm at which at least one channel's sample
enters its capture FIFO. Samples before it are discarded. A frame start taken less than three
``clk_cap`` cycles after the end of the CAPTURE microword (four core cycles before the
``rf_update`` of a STEP that follows it) may be skipped, and the capture then begins at the next
one. The FIFOs take samples only from the arm to the end of the capture, so only samples lost in
that time count in DROP_COUNT.

A channel whose sample at that first frame start is missing (valid low) or lost to a full FIFO
has a capture fault, and its capture restarts from sample 0 at the next frame start, so its
samples come from the frame after the other channels'. A frame start that every channel misses
begins no capture, and the capture begins at the next frame start with no fault. Later in the
capture, a channel also has a capture fault when its sample is missing in a cycle of the capture
or its FIFO is full when a sample arrives. A sample lost to a full FIFO is counted in DROP_COUNT.
After a fault the capture of that channel restarts from sample 0 at the next frame start, so a
captured sample never moves to another index. A channel that holds 512 samples takes no more, and
has no fault, while another channel restarts. The capture is done when every channel holds 512
samples.

``cap_rst_n`` asserted during the capture more than three ``clk_cap`` cycles after the edge of
``clk_cap`` that takes the capture's first frame start sets the capture fault. Asserted before
that edge it sets none, and in between the fault is free. In each case every channel that does not
yet hold 512 samples then starts at the first frame start after the reset.

RF control interface
--------------------

The frequency word selects the test tone. A word of k x 2^15 puts the tone in FFT bin k. The
analysis takes the tone bin of a step from bits 23:15 of the word. The phase code p turns the
loopback by p x 360/256 degrees. The expected tone phase of a step is p x 256 in the phase units
of the results (65,536 units a turn).

Trim writes are issued by the microprogram (the TRIM operation), one per strobe, in the order
of the microprogram.

APB interface
-------------

The slave follows APB3. Every access waits (``apb_pready`` low) while its request crosses to
the core and back. The address is a byte address, and ``apb_paddr[1:0]`` is ignored. Every
register is 32 bits wide. An access that ends with ``apb_pslverr`` high has no side effect,
except for the time-out described below and an access cut by ``rst_n``, whose write may have
taken effect.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Contents
   * - 0x000 to 0x03F
     - Control and status registers
   * - 0x040 to 0x7FF
     - Reserved, PSLVERR
   * - 0x800 to 0xBFF
     - Limits and trims RAM, 256 words of 32 bits (word = paddr[9:2])
   * - 0xC00 to 0xFFF
     - Results RAM, 128 words of 64 bits (word = paddr[9:3], low half at paddr[2] = 0)

.. list-table:: Control and status registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] RUN (write 1: leave HALT at the ENTRY written with it, reads 0), [1] HALT (write 1:
       enter HALT, reads 0), [2] MON (1: run the core on clk_safe), [3] START (write 1: raise the
       start request, reads the pending request), [4] ALARM_CLR (write 1: clear the alarm,
       reads 0), [5] FAULT_CLR (write 1: clear FAULT and DROP_COUNT, reads 0), [6] LOSS_CLR
       (write 1: clear FAST_LOSS_SEEN and SAFE_LOSS_SEEN, reads 0, added in release 1.1), [15:8]
       ENTRY (microprogram entry address), [23:16] BAND (half width of the tone exclusion band in
       bins). Other bits read 0, and writes to them are ignored.
   * - 0x004
     - STATUS
     - RO
     - 
     - [0] HALTED, [1] ON_SAFE (the core runs on clk_safe, and unlike mon_ack it reads 0 once
       the core has left a stopped clk_safe), [2] FAST_LOST, [3] SAFE_LOST, [4] CAPTURE_BUSY
       (from the arm until every channel holds 512 samples), [5] FFT_BUSY (an FFT waits to run or
       runs, from the end of its capture to its last write-back), [6] ANALYSIS_BUSY (the analysis
       reads the FFT results, and it completes up to 17 core cycles after the bit falls, as
       STEP_COUNT shows), [7] ALARM, [8] FAULT (sticky capture fault), [9] FAIL (compare failed
       flag), [10] START (pending start request), [11] FAST_LOSS_SEEN (latched loss of clk_fast,
       added in release 1.1), [12] SAFE_LOSS_SEEN (latched loss of clk_safe, added in release
       1.1), [23:16] micro-PC, [31:24] ERROR count of refused microprogram and coefficient
       accesses (saturating). Bits [4] to [6] all read 0 for one core cycle between an FFT's last
       write-back and the first read of its analysis.
   * - 0x008
     - FFT_CYCLES
     - RO
     - 0
     - [15:0] core cycles of the last FFT, from its first read to its last write-back
   * - 0x00C
     - DROP_COUNT
     - RO
     - 0
     - [15:0] dropped capture samples of all channels, saturating
   * - 0x010
     - EXPONENT
     - RO
     - 0
     - Block exponent of the last FFT: [4:0] channel 0, [12:8] channel 1, [20:16] channel 2,
       [28:24] channel 3
   * - 0x014
     - STEP_COUNT
     - RO
     - 0
     - [15:0] completed analyses since reset
   * - 0x020
     - RAM_ADDR
     - RW
     - 0
     - [7:0] word address of the indirect RAM port, [9:8] RAM (0 microprogram, 1 twiddle,
       2 window; 3 is refused)
   * - 0x024
     - RAM_DATA_LO
     - RW
     - 
     - Write: low half of a microprogram word, or a whole twiddle or window word, which is then
       written. Read: reads the RAM word and returns its low half.
   * - 0x028
     - RAM_DATA_HI
     - RW
     - 
     - Write: high half of a microprogram word, then written with the low half last written.
       Read: the high half of the word last read through RAM_DATA_LO, 0 after a twiddle or
       window read.

Other offsets in 0x000 to 0x03F answer PSLVERR. A write to a read-only register is ignored and
completes without PSLVERR. A microprogram word is written by a write of RAM_DATA_LO followed by a
write of RAM_DATA_HI. The RAM_DATA_LO write of a microprogram word only loads a holding register
and is always accepted. The RAM_DATA_HI write is the RAM access, and a RAM_DATA_HI write to the
twiddle or window RAM does nothing. With RAM select 3 the RAM_ADDR write is accepted and every
RAM_DATA_LO or RAM_DATA_HI access is refused. RAM_ADDR[7:0] counts up by one after each write that
writes a RAM word and after each read of RAM_DATA_LO.

FAST_LOST and SAFE_LOST show the present state of the monitors and are not sticky, so a stop of
clk_fast between two STATUS reads can leave FAST_LOST low at both. FAST_LOSS_SEEN and
SAFE_LOSS_SEEN latch such a loss. FAST_LOSS_SEEN is set when the clk_fast monitor reports
clk_fast lost after it has reported clk_fast running since the last ``rst_n``. The loss that the
monitor assumes in reset, before clk_fast is first seen, does not set it. SAFE_LOSS_SEEN is set
when the clk_safe monitor reports clk_safe lost after clk_fast has been seen running since the
last ``rst_n`` and clk_safe has been seen running after that. A CTRL write with LOSS_CLR set
clears both bits. A loss that is still reported when the clear takes effect, or that is reported
in the same core cycle as the clear, leaves its bit set. ``rst_n`` clears both bits, and
``apb_presetn`` and ``cap_rst_n`` do not. The clk_fast monitor sees clk_fast divided by 8 and
reports a loss after 8 clk_safe cycles (20 ns) without an edge of that copy, which spans the gap
in clk_fast and three more of its periods. So a gap of up to 14 ns between two rising edges of
clk_fast is never a loss, one of 22 ns or more always is, and one in between may be, depending on
the phases of the two clocks. A gap that is not a loss sets nothing. The bits follow the
monitors through a two-flop synchronizer in the core, so a bit reads set a few core cycles after
its monitor reports the loss.

The microprogram RAM answers only while the sequencer is in HALT, and the twiddle and window RAMs
only while no FFT runs or waits to run (an FFT waits to run from the end of its capture). An
access that is refused ends with PSLVERR, writes nothing, does not move RAM_ADDR and counts in
STATUS.ERROR.

Results RAM reads
~~~~~~~~~~~~~~~~~

A read of the low half of a result word (paddr[2] = 0) returns bits 31:0 and copies bits 63:32
of the same word into a holding register in the same RAM read. A read of the high half returns
the holding register. A 64-bit result read as low half then high half is therefore never torn,
whatever the sequencer writes in between. Writes to the results RAM answer PSLVERR.

Limits and trims RAM
~~~~~~~~~~~~~~~~~~~~

The limits and trims RAM is read and written at any time. APB and the sequencer share it, and
the results RAM, through an arbiter that alternates priority between the two. An APB access
waits at most two core cycles after it reaches the core. When an APB write and a sequencer read
of the same word meet in one cycle, the order is free: the sequencer reads either the old or the
new value.

Accesses during a clock switch, a reset or a stopped core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every APB access goes to the core domain. If no answer arrives within 64 ``pclk`` cycles of the
access phase (the core clock is stopped, or the core is in reset), the access ends with
PSLVERR. A write that timed out may still take effect once the core clock runs. Its answer is
discarded. Until that answer has come back, or a reset of either side has cleared the handshake,
every further access ends with PSLVERR in its first access cycle, with no side effect. An
access during a switch between clk_fast and clk_safe waits for the switch and completes
normally.

While the core is in reset, every access ends with PSLVERR and has no side effect. While
``apb_presetn`` is low the slave holds ``apb_pready`` high and ``apb_pslverr`` low and takes no
action on the bus. An access whose setup phase is sampled at the first or second rising edge of
``pclk`` after ``apb_presetn`` rises ends in its first access cycle with PSLVERR and has no side
effect. One set up at the third edge or later completes normally.

Resets
------

Every flop is reset synchronously. Each reset port is synchronized into each clock domain that
it clears by two flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - The core: sequencer (enters HALT), FFT, analysis, capture read sides, registers, clock
       select request (clk_safe selected), clock monitors. Not the RAM contents.
     - 16 cycles of clk_safe (40 ns)
   * - ``cap_rst_n``
     - Frame counter, capture FIFO write sides. Sets the capture fault of a running capture, as
       given under Capture interface.
     - 8 cycles of clk_cap (50 ns)
   * - ``apb_presetn``
     - APB slave and its handshake to the core. A pending core access completes in the core
       and its answer is discarded.
     - 8 cycles of pclk (80 ns)

A reset of one domain alone leaves the other domains running:

- ``rst_n`` alone: the core is cleared as above. The capture FIFOs are emptied from both sides.
  APB accesses end with PSLVERR until the core has left reset.
- ``cap_rst_n`` alone: the FIFOs are emptied and the frame counter restarts. A capture in
  progress restarts at the next frame start after the reset, with a capture fault as given under
  Capture interface. Samples offered during the reset are ignored and not counted.
- ``apb_presetn`` alone: the APB slave is idle and takes no access until its synchronized reset
  ends, as described under the APB interface. The core is not affected.

In reset the clk_fast monitor takes clk_fast as lost. It forces the clk_fast gate closed at once
and masks clk_fast three clk_safe cycles later, so the core runs on ``clk_safe`` through every
``rst_n``, even with ``clk_fast`` stopped and its gate enable high from power-up.

The minimum lengths cover the two synchronizer stages of every domain that a reset clears, the
partner domain's synchronized reset for the FIFOs and the handshake, and the clock-gate
latency, each counted in cycles of that domain's slowest clock with a margin of two.
The core reset length is counted in clk_safe cycles because the core runs on clk_safe
during and after reset.

Clock selection
---------------

After ``rst_n`` the core runs on ``clk_safe``. It moves to ``clk_fast`` once ``clk_fast`` has been
seen running and neither ``mon_req`` nor CTRL.MON is set, and back to ``clk_safe`` when either is
set or ``clk_fast`` stops. A switch stops the core clock for a few cycles of each clock (break
before make). A source is taken as stopped when the other clock sees no edge of it for 8 cycles
of its own. If ``clk_safe`` stops while the core runs on it and ``clk_fast`` is running, the core
moves to ``clk_fast``. A loss of ``clk_fast`` during a capture can drop samples. They count in
DROP_COUNT, and the capture faults and restarts at the next frame start.

``mon_ack`` is high while the core runs on ``clk_safe``. It is a single flop on ``clk_safe`` that
follows the enable of the ``clk_safe`` gate of the core mux one ``clk_safe`` cycle later, so it
rises one cycle after that gate opens and falls one cycle after it closes. It changes only just
after a rising edge of ``clk_safe`` and never glitches. While ``clk_safe`` is stopped it holds
its last value.

Microprogram
------------

The sequencer executes 64-bit microwords from the microprogram RAM. The format follows the
split of datapath and control automaton with forced addressing (Processor module design,
section 3.1): each microword carries its operation fields, a condition select X and a next
address B.

.. list-table:: Microword fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - B
     - Next address
   * - 11:8
     - X
     - Condition select. With X = 0 the next address is B, otherwise B plus the condition (0 or 1).
   * - 15:12
     - OP
     - Operation
   * - 17:16
     - CH
     - Channel of an analysis field
   * - 21:18
     - SRC
     - Operand source
   * - 27:22
     - SH
     - Shift amount
   * - 35:28
     - ADR
     - Limits RAM word, or results RAM word (bits 34:28)
   * - 36
     - IND
     - 1: use the pointer register PTR in place of ADR, and add one to PTR afterwards
   * - 63:37
     - IMM
     - Immediate value, 27 bits

.. list-table:: Operations
   :header-rows: 1

   * - OP
     - Name
     - Action
   * - 0
     - NOP
     - None
   * - 1
     - HALT
     - Enter HALT
   * - 2
     - STEP
     - Read limits word L. Drive rf_nco_freq = L[23:0], rf_phase_code = L[31:24], pulse rf_update.
   * - 3
     - CAPTURE
     - Holds the sequencer until no capture or FFT runs or waits, then arms a capture of all
       four channels. The tone bin (rf_nco_freq[23:15]), the phase code and CTRL.BAND are
       latched for this capture. Clears the capture-fault condition.
   * - 4
     - LOAD
     - ACC = operand
   * - 5
     - SUB
     - ACC = ACC - operand (64 bits, wrapping)
   * - 6
     - ABS
     - ACC = absolute value of ACC[15:0] read as a signed 16-bit number
   * - 7
     - SHL
     - ACC = ACC shifted left by SH, plus twice the exponent of channel CH if IMM[0] is 1;
       all ones if a one is shifted out
   * - 8
     - CMPGT
     - FAIL = FAIL or (ACC > operand shifted left by SH)
   * - 9
     - CMPLT
     - FAIL = FAIL or (ACC < operand shifted left by SH)
   * - 10
     - STORE
     - Results word = ACC
   * - 11
     - TRIM
     - rf_trim_addr = IMM[7:0], rf_trim_data = ACC[15:0], pulse rf_trim_we
   * - 12
     - ALARM
     - alarm = alarm or FAIL
   * - 13
     - SET
     - IMM[26:24] = 0: LOOP = IMM[7:0]; 1: TIMER = IMM[15:0]; 2: PTR = IMM[7:0]; 3: FAIL = 0
   * - 14
     - DEC
     - LOOP = LOOP - 1 if LOOP is not 0
   * - 15
     - NOP
     - None

All comparisons and the subtraction are unsigned on 64 bits. Operands are zero-extended. The
shifted operand of a compare is cut to 64 bits. SHL shifts by SH plus, with IMM[0], twice the
exponent, and gives all ones if any one bit would pass bit 63. ABS of -32,768 is 32,768. SET with
IMM[26:24] from 4 to 7 does nothing. TIMER counts down from the cycle after the SET. With IND the
limits address is PTR[7:0] and the results address PTR[6:0]; PTR goes up by one once for every
executed microword with IND set, except SET PTR, whose value wins. FAIL is cleared only by SET
(and by ``rst_n``), not by RUN.

.. list-table:: Operand sources (SRC)
   :header-rows: 1

   * - SRC
     - Operand
   * - 0
     - Tone power of channel CH
   * - 1
     - Tone phase of channel CH
   * - 2
     - Largest spur power of channel CH
   * - 3
     - Bin of the largest spur of channel CH
   * - 4
     - Noise-floor sum of channel CH
   * - 5
     - Block exponent of channel CH
   * - 6
     - Expected phase of the analysed step (phase code x 256)
   * - 7
     - Tone bin of the analysed step
   * - 8
     - Limits word (ADR or PTR)
   * - 9
     - IMM
   * - 10
     - Results word (ADR or PTR)
   * - 11 to 15
     - 0

The analysis fields are those of the last completed analysis, including the block exponent of
the FFT that it read, the tone bin and the expected phase. They keep their values until the next
analysis completes, and read 0 before the first. The expected phase is the phase code times 256
on 16 bits. CH does not apply to sources 6 and 7.

.. list-table:: Conditions (X)
   :header-rows: 1

   * - X
     - Condition
   * - 0
     - None, next address B
   * - 1
     - Start request pending (CTRL.START). Cleared when a microword finds it set.
   * - 2
     - Capture done. Set when an armed capture completes, cleared when a microword finds it set.
   * - 3
     - Capture fault in the current capture. Cleared by CAPTURE.
   * - 4
     - FFT done. Set when an FFT completes, cleared when a microword finds it set.
   * - 5
     - Analysis done. Set when an analysis completes, cleared when a microword finds it set.
   * - 6
     - FAIL
   * - 7
     - LOOP is 0
   * - 8
     - TIMER is 0 (TIMER counts down once a core cycle)
   * - 9
     - Always 1
   * - 10 to 15
     - Always 0

A microword whose next address is its own address and whose selected condition is 0 is the
waiting state: the sequencer holds it in the microword register and does not read the
microprogram RAM until the condition is 1. Its operation runs once, when the word is entered;
while it is held only the condition is looked at again, once a microword. The next address is
taken from the condition as it stood before the operation of the same microword. A condition
that is cleared when found (1, 2, 4, 5) is cleared by every microword that selects it and finds
it set, waiting or not. Events are not counted: two events before one find merge into one, and
an event in the same cycle as a find leaves the flag set. CAPTURE clears the capture-fault
condition only. A capture that had a fault completes after its restart and sets capture done,
and its FFT and analysis run as usual. A microword with X = 0 and B equal to its own address
never ends. It is a waiting state whose operation runs once.

In HALT the sequencer fetches nothing, holds a no-op and drives no strobe. CTRL.RUN leaves HALT
at CTRL.ENTRY. CTRL.HALT, a HALT operation or ``rst_n`` enters HALT. CTRL.RUN outside HALT and
CTRL.HALT in HALT are ignored.

A microword takes four core cycles. CAPTURE takes five, and holds the sequencer longer while it
waits.
