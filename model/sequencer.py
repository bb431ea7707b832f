import heapq
from dataclasses import dataclass, field

import gusli_model as model
import microcode

MASK64 = (1 << 64) - 1
CAPTURE_PERIOD_PS = 6250
FRAME_PS = model.POINTS * CAPTURE_PERIOD_PS
CAPTURE_SYNC_CYCLES = 2          # clk_cap cycles from arm to the first sample taken
FIFO_LATENCY_CYCLES = 4          # core cycles from the last sample to capture done
CAPTURE_RESET_CYCLES = 8         # clk_cap cycles of an injected cap_rst_n pulse
FAULT_SAMPLE = 200               # frame count at which an injected cap_rst_n pulse starts
MARK_LATENCY_CYCLES = 4          # core cycles from a lost frame-start sample to its capture fault

SOURCE_FIELDS = ("tone_power", "tone_phase", "spur_power", "spur_bin", "noise_sum", "exponent",
                 "expected_phase", "tone_bin")


@dataclass(frozen=True)
class Timing:
    core_period_ps: int
    word_cycles: int
    frame_phase_ps: int
    idle_cycles: int = 2000
    analysis_scale: int = 1


# The last profile is not a real clock setting. Its slow analysis puts the capture done of step n + 1
# ahead of the analysis done of step n and makes the next FFT wait on the interlock.
TIMING_PROFILES = {
    "fast": Timing(1111, 4, 0),
    "mon": Timing(2500, 2, 2345),
    "fast_single_cycle": Timing(1111, 1, 4100),
    "slow_analysis": Timing(2500, 3, 700, analysis_scale=3),
}


class ProgramError(Exception):
    pass


@dataclass
class Capture:
    index: int
    step: int
    armed_ps: int
    done_ps: int
    fft_done_ps: int
    analysis_read_end_ps: int
    analysis_done_ps: int
    faulted: bool
    fields: list
    first_ps: int = 0
    begins: tuple = (0, 0, 0, 0)      # frame after first_ps at which each channel began


@dataclass
class RunResult:
    results: list
    trims: list
    rf_updates: list
    alarm: int
    fail: int
    step_count: int
    halted: bool
    start_waits: int
    captures: list
    last_fft_exponents: list
    fft_cycles: int
    operations: set = field(default_factory=set)
    conditions: set = field(default_factory=set)
    words_executed: int = 0
    end_ps: int = 0

    def outcome(self):
        """The parts of a run that the RTL must reproduce exactly."""
        return (tuple(self.results), tuple(self.trims), tuple(self.rf_updates),
                self.alarm, self.fail, self.step_count, self.start_waits)


# ENGINE: CAPTURE, FFT AND ANALYSIS
class Engine:
    def __init__(self, timing, frames, twiddle, window, fault_captures=(), start_misses=None,
                 first_frames=None):
        self.timing = timing
        self.frames = frames
        self.twiddle = twiddle
        self.window = window
        self.fault_captures = set(fault_captures)

        # By capture index: the channels that lose the sample of its first frame start, and the
        # frames presented from that frame start on for one frame, in place of the step's.
        self.start_misses = {index: frozenset(channels) for index, channels in (start_misses or {}).items()}
        self.first_frames = dict(first_frames or {})
        self.events = []
        self.sequence = 0
        self.captures = []
        self.last_fft_exponents = [0] * model.CHANNELS

    def cycles(self, count):
        return count * self.timing.core_period_ps

    def next_frame_start(self, time_ps, phase_ps):
        if time_ps <= phase_ps:
            return phase_ps
        frames = -(-(time_ps - phase_ps) // FRAME_PS)
        return phase_ps + frames * FRAME_PS

    def idle_ps(self):
        """Time from which no capture or FFT runs or waits."""
        return self.captures[-1].fft_done_ps if self.captures else 0

    def capture_active(self, time_ps):
        return bool(self.captures) and self.captures[-1].armed_ps <= time_ps < self.captures[-1].done_ps

    def arm(self, time_ps, step, tone_bin, band, phase_code):
        index = len(self.captures)
        armed = max(time_ps, self.idle_ps())
        first = self.next_frame_start(armed + CAPTURE_SYNC_CYCLES * CAPTURE_PERIOD_PS, self.timing.frame_phase_ps)
        faulted = index in self.fault_captures
        missed = self.start_misses.get(index, frozenset())
        presented = [self.first_frames.get(index, self.frames[step]), self.frames[step]]
        begins = [0] * model.CHANNELS
        if faulted:
            # The pulse restarts the frame counter, and the capture starts again with frame count 0.
            assert not missed, "capture %d: a cap_rst_n pulse and a lost frame start" % index
            reset_start = first + FAULT_SAMPLE * CAPTURE_PERIOD_PS
            reset_end = reset_start + CAPTURE_RESET_CYCLES * CAPTURE_PERIOD_PS
            self.post(reset_start + self.cycles(3), "fault", index)
            first = reset_end + CAPTURE_SYNC_CYCLES * CAPTURE_PERIOD_PS
            presented[0] = self.frames[step]
        elif len(missed) == model.CHANNELS:
            # A frame start that every channel misses begins no capture.
            begins = [1] * model.CHANNELS
        elif missed:
            # A channel that lost the sample of the capture's first frame start (missing, or dropped
            # by a full FIFO) has a capture fault and takes its 512 samples from the next frame start.
            # The other channels keep the first frame.
            self.post(first + CAPTURE_PERIOD_PS + self.cycles(MARK_LATENCY_CYCLES), "fault", index)
            begins = [1 if channel in missed else 0 for channel in range(model.CHANNELS)]
            faulted = True
        done = first + (max(begins) + 1) * FRAME_PS + self.cycles(FIFO_LATENCY_CYCLES)
        captured = [presented[begins[channel]][channel] for channel in range(model.CHANNELS)]

        previous_read_end = self.captures[-1].analysis_read_end_ps if self.captures else 0
        fft_start = max(done, previous_read_end) + self.cycles(model.FFT_START_CYCLES)
        fft_done = fft_start + self.cycles(model.FFT_CYCLES + model.FFT_FINISH_CYCLES)
        analysis_start = fft_done + self.cycles(1)
        read_end = analysis_start + self.cycles(model.ANALYSIS_READ_CYCLES * self.timing.analysis_scale)
        analysis_done = read_end + self.cycles(model.ANALYSIS_LATENCY)

        fields = model.measure(captured, tone_bin, band, phase_code, self.twiddle, self.window)
        capture = Capture(index, step, armed, done, fft_done, read_end, analysis_done, faulted, fields,
                          first, tuple(begins))
        self.captures.append(capture)
        self.post(done, "capture_done", index)
        self.post(fft_done, "fft_done", index)
        self.post(analysis_done, "analysis_done", index)
        return armed

    def post(self, time_ps, kind, index):
        heapq.heappush(self.events, (time_ps, self.sequence, kind, index))
        self.sequence += 1

    def next_event_ps(self):
        return self.events[0][0] if self.events else None

    def pop_until(self, time_ps):
        while self.events and self.events[0][0] <= time_ps:
            _, _, kind, index = heapq.heappop(self.events)
            yield kind, self.captures[index]


# SEQUENCER
class Sequencer:
    """Runs a microprogram against the model engine at the level of events.

    The outcome equals the RTL's only for a program that depends on the order of events alone,
    that is one that waits on conditions for every engine result it uses and waits on TIMER only
    to let the tone settle."""

    def __init__(self, image, limits, frames, twiddle, window, band, timing,
                 fault_captures=(), start_misses=None, first_frames=None, max_words=200000):
        self.image = list(image)
        self.limits = list(limits)
        self.band = band
        self.timing = timing
        self.engine = Engine(timing, frames, twiddle, window, fault_captures, start_misses, first_frames)
        self.max_words = max_words

        self.results = [None] * 128
        self.trims = []
        self.rf_updates = []
        self.nco_frequency = 0
        self.phase_code = 0

        self.accumulator = 0
        self.fail = 0
        self.alarm = 0
        self.loop = 0
        self.timer_zero_ps = 0
        self.pointer = 0
        self.start_pending = False
        self.start_at_ps = None
        self.start_waits = 0

        self.capture_done = False
        self.capture_fault = False
        self.fft_done = False
        self.analysis_done = False
        self.fields = [dict.fromkeys(model.FIELD_ORDER, 0) for _ in range(model.CHANNELS)]
        self.step_count = 0

        self.time_ps = 0
        self.operations = set()
        self.conditions = set()

    # EVENTS
    def advance(self, time_ps):
        self.time_ps = max(self.time_ps, time_ps)
        for kind, capture in self.engine.pop_until(self.time_ps):
            if kind == "capture_done":
                self.capture_done = True
            elif kind == "fault":
                if capture is self.engine.captures[-1]:
                    self.capture_fault = True
            elif kind == "fft_done":
                self.fft_done = True
                self.engine.last_fft_exponents = [channel["exponent"] for channel in capture.fields]
            elif kind == "analysis_done":
                self.analysis_done = True
                self.fields = capture.fields
                self.step_count += 1
        if self.start_at_ps is not None and self.time_ps >= self.start_at_ps:
            self.start_pending = True
            self.start_at_ps = None

    def condition(self, select):
        self.conditions.add(select)
        if select == 0:
            return 0
        if select == 1:
            found, self.start_pending = self.start_pending, False
            return int(found)
        if select == 2:
            found, self.capture_done = self.capture_done, False
            return int(found)
        if select == 3:
            return int(self.capture_fault)
        if select == 4:
            found, self.fft_done = self.fft_done, False
            return int(found)
        if select == 5:
            found, self.analysis_done = self.analysis_done, False
            return int(found)
        if select == 6:
            return self.fail
        if select == 7:
            return int(self.loop == 0)
        if select == 8:
            return int(self.time_ps >= self.timer_zero_ps)
        return int(select == 9)

    def next_change_ps(self, select):
        candidates = [self.engine.next_event_ps()]
        if select == 8:
            candidates.append(self.timer_zero_ps)
        if select == 1:
            if self.start_at_ps is None and not self.start_pending:
                self.start_waits += 1
                self.start_at_ps = self.time_ps + self.timing.idle_cycles * self.timing.core_period_ps
            candidates.append(self.start_at_ps)
        candidates = [time for time in candidates if time is not None and time > self.time_ps]
        return min(candidates) if candidates else None

    # DATAPATH
    def operand(self, source, channel, address, immediate):
        fields = self.fields[channel]
        if source < len(SOURCE_FIELDS):
            return fields[SOURCE_FIELDS[source]]
        if source == 8:
            return self.limits[address]
        if source == 9:
            return immediate
        if source == 10:
            value = self.results[address & 0x7F]
            if value is None:
                raise ProgramError("reads results word %d before any STORE" % (address & 0x7F))
            return value
        return 0

    def execute(self, values):
        operation = values["OP"]
        name = microcode.OPERATIONS[operation]
        self.operations.add(name)
        address = self.pointer if values["IND"] else values["ADR"]
        channel = values["CH"]
        immediate = values["IMM"]
        shift = values["SH"]

        if name == "STEP":
            if self.engine.capture_active(self.time_ps):
                raise ProgramError("STEP while a capture runs changes the samples under it")
            word = self.limits[address]
            self.nco_frequency = word & 0xFFFFFF
            self.phase_code = word >> 24
            self.rf_updates.append((self.phase_code, self.nco_frequency))
        elif name == "CAPTURE":
            step = max(len(self.rf_updates) - 1, 0)
            armed = self.engine.arm(self.time_ps, step, (self.nco_frequency >> 15) & 0x1FF,
                                    self.band, self.phase_code)
            self.advance(armed)
            self.capture_fault = False
        elif name == "LOAD":
            self.accumulator = self.operand(values["SRC"], channel, address, immediate)
        elif name == "SUB":
            self.accumulator = (self.accumulator - self.operand(values["SRC"], channel, address, immediate)) & MASK64
        elif name == "ABS":
            self.accumulator = abs(model.signed16(self.accumulator))
        elif name == "SHL":
            total = shift + (2 * self.fields[channel]["exponent"] if immediate & 1 else 0)
            shifted = self.accumulator << total
            self.accumulator = MASK64 if shifted > MASK64 else shifted
        elif name in ("CMPGT", "CMPLT"):
            limit = (self.operand(values["SRC"], channel, address, immediate) << shift) & MASK64
            failed = self.accumulator > limit if name == "CMPGT" else self.accumulator < limit
            self.fail |= int(failed)
        elif name == "STORE":
            self.results[address & 0x7F] = self.accumulator
        elif name == "TRIM":
            self.trims.append((immediate & 0xFF, self.accumulator & 0xFFFF))
        elif name == "ALARM":
            self.alarm |= self.fail
        elif name == "SET":
            target = (immediate >> 24) & 7
            if target == 0:
                self.loop = immediate & 0xFF
            elif target == 1:
                self.timer_zero_ps = self.time_ps + (immediate & 0xFFFF) * self.timing.core_period_ps
            elif target == 2:
                self.pointer = immediate & 0xFF
            elif target == 3:
                self.fail = 0
        elif name == "DEC":
            if self.loop:
                self.loop -= 1

        if values["IND"] and not (name == "SET" and (immediate >> 24) & 7 == 2):
            self.pointer = (self.pointer + 1) & 0xFF
        return name

    # CONTROL
    def run(self, entry):
        address = entry
        words = 0
        halted = False
        while not halted:
            words += 1
            if words > self.max_words:
                raise ProgramError("no HALT after %d microwords" % self.max_words)
            self.advance(self.time_ps)
            values = microcode.decode(self.image[address])
            select = values["X"]
            target = values["B"]
            found = self.condition(select)
            name = self.execute(values)
            if name == "HALT":
                halted = True
                break
            self.advance(self.time_ps + self.timing.word_cycles * self.timing.core_period_ps)

            # Waiting state: the word is held, and only its condition is looked at again.
            while target == address and not found:
                if select == 0:
                    raise ProgramError("word %d branches to itself without a condition" % address)
                change = self.next_change_ps(select)
                if change is None:
                    raise ProgramError("word %d waits on condition %s forever"
                                       % (address, microcode.CONDITIONS[min(select, 10)]))
                self.advance(change)
                found = self.condition(select)
            address = (target + found) & 0xFF if select else target

        return RunResult(
            results=self.results,
            trims=self.trims,
            rf_updates=self.rf_updates,
            alarm=self.alarm,
            fail=self.fail,
            step_count=self.step_count,
            halted=halted,
            start_waits=self.start_waits,
            captures=self.engine.captures,
            last_fft_exponents=self.engine.last_fft_exponents,
            fft_cycles=model.FFT_CYCLES,
            operations=self.operations,
            conditions=self.conditions,
            words_executed=words,
            end_ps=self.time_ps,
        )
