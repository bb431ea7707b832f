import math
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")    # single-threaded NumPy
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases  # noqa: E402
import gusli_model as model  # noqa: E402
import microcode  # noqa: E402
import sequencer  # noqa: E402

TWIDDLE = model.twiddle_words()


def tone(tone_bin, angle, amplitude):
    m = np.arange(model.POINTS)
    signal = amplitude * np.exp(1j * (2.0 * np.pi * tone_bin * m / model.POINTS + angle))
    return np.floor(signal.real + 0.5).astype(np.int64), np.floor(signal.imag + 0.5).astype(np.int64)


def phase_difference(a, b):
    return abs(model.signed16(int(a) - int(b)))


# TABLES
def test_tables():
    for i, angle in enumerate(model.ATAN_TABLE):
        assert angle == round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
    assert model.unpack_pair(TWIDDLE[0]) == (32767, 0)
    assert model.unpack_pair(TWIDDLE[128]) == (0, -32767)
    assert model.FFT_CYCLES == 2630 and model.FFT_CYCLES <= model.FFT_CYCLE_TARGET


# FFT
def test_tone_bin_and_phase():
    rng = random.Random(5)
    for kind in ("rectangular", "hann"):
        window = model.window_words(kind)
        for _ in range(12):
            tone_bin = rng.randrange(1, 512)
            angle = rng.uniform(-math.pi, math.pi)
            real, imag = tone(tone_bin, angle, rng.uniform(2000, 20000))
            spectrum = model.fft(real, imag, TWIDDLE, window)
            power = spectrum.real ** 2 + spectrum.imaginary ** 2
            assert int(np.argmax(power)) == tone_bin, (kind, tone_bin)
            fields = model.analyse(spectrum, tone_bin, 2, 0)
            expected = round(angle * 65536 / (2 * math.pi)) % 65536
            assert phase_difference(fields["tone_phase"], expected) <= 16, (kind, tone_bin, fields, expected)


def test_fft_against_floating_point():
    rng = np.random.RandomState(3)
    real = rng.randint(-6000, 6000, model.POINTS)
    imag = rng.randint(-6000, 6000, model.POINTS)
    spectrum = model.fft(real, imag, TWIDDLE, model.window_words("rectangular"))
    reference = np.fft.fft((real + 1j * imag) * 32767 / 32768) / 2 ** spectrum.exponent
    error = np.abs(spectrum.real + 1j * spectrum.imaginary - reference)

    # The truncating block shifts leave a bias of a few LSB that collects in the lowest bins.
    assert error.max() < 24 and error.mean() < 2.5, (error.max(), error.mean())
    assert 0 < spectrum.exponent <= 18


def test_cordic():
    rng = random.Random(11)
    worst = {256: 0, 4096: 0}
    for _ in range(8000):
        real = rng.randint(-32768, 32767)
        imag = rng.randint(-32768, 32767)
        expected = round(math.atan2(imag, real) * 65536 / (2 * math.pi)) % 65536
        error = phase_difference(model.cordic_phase(real, imag), expected)
        for magnitude in worst:
            if math.hypot(real, imag) >= magnitude:
                worst[magnitude] = max(worst[magnitude], error)
    assert worst[256] <= 8 and worst[4096] <= 4, worst
    assert phase_difference(model.cordic_phase(-30000, 0), 32768) <= 4
    assert phase_difference(model.cordic_phase(0, -30000), 49152) <= 4


def test_excluded_set_wraps():
    excluded = model.excluded_bins(1, 3)
    assert set(np.flatnonzero(excluded)) == {0, 1, 2, 3, 4, 510, 511}
    everything = model.excluded_bins(300, 256)
    assert everything.all()


def test_full_scale_no_saturation():
    for name in ("fullscale_rect", "fullscale_hann"):
        spec = next(spec for spec in generate_cases.CASES if spec.name == name)
        frame = model.loopback_frames(spec.tone_bins[0], spec.phase_codes[0], spec.amplitude,
                                      generate_cases.spur_bin_for(spec.tone_bins[0], spec.band),
                                      spec.spur_dbc, spec.noise_lsb, 1)
        peak = max(max(np.abs(channel.real).max(), np.abs(channel.imag).max()) for channel in frame)
        assert 29000 <= peak <= 29600, peak
        window = model.window_words(spec.window)
        for channel in frame:
            spectrum = model.fft(channel.real, channel.imag, TWIDDLE, window)
            assert sum(spectrum.saturations) == 0, (name, spectrum.saturations)
            assert spectrum.real[spec.tone_bins[0]] ** 2 + spectrum.imaginary[spec.tone_bins[0]] ** 2 > 1 << 26

        # Without the block shift the same tone must clip, or the check above proves nothing.
        original = model.block_shift
        model.block_shift = lambda peak: 0
        try:
            clipped = model.fft(frame[0].real, frame[0].imag, TWIDDLE, window)
        except AssertionError:
            clipped = None
        finally:
            model.block_shift = original
        assert clipped is None or sum(clipped.saturations) > 0


# ASSEMBLER
def test_assembler_round_trip():
    for spec in generate_cases.CASES:
        shifts = {"tone": 20, "spur": [10] * 4, "noise": [12] * 4}
        source, _ = generate_cases.PROGRAMS[spec.program](spec, shifts)
        image = microcode.assemble(source)
        assert microcode.assemble(microcode.disassemble(image)) == image
    rng = random.Random(7)
    for _ in range(2000):
        word = rng.getrandbits(64)
        text = microcode.disassemble_word(word)
        assert microcode.assemble(text, strict=False)[0] == word, text


def test_assembler_fields():
    image = microcode.assemble("""
        .org 5
top:    LOAD  SRC=LIMIT ADR=0x21 IND=1 CH=3 SH=9
        NOP   X=TIMER_ZERO
        SET   PTR=200 B=top
        SHL   IMM=1 X=FAIL B=top+2
""")
    load = microcode.decode(image[5])
    assert (load["OP"], load["SRC"], load["ADR"], load["IND"], load["CH"], load["SH"], load["B"]) == (4, 8, 0x21, 1, 3, 9, 6)
    wait = microcode.decode(image[6])
    assert (wait["X"], wait["B"]) == (8, 6)
    assert microcode.decode(image[7])["IMM"] == (2 << 24) | 200 and microcode.decode(image[7])["B"] == 5
    assert microcode.decode(image[8])["B"] == 7
    for bad in ("FOO", "NOP SH=64", "ABS IND=1", "NOP B=missing", "SET"):
        try:
            microcode.assemble(bad)
        except microcode.AssemblyError:
            continue
        raise AssertionError("accepted " + bad)


# SEQUENCER
def engine_inputs(tone_bin=40, phase_code=9):
    frames = [model.loopback_frames(tone_bin, phase_code, 8000, 120, -50, 2, 4)]
    limits = [0] * 256
    limits[0x80] = model.step_word(tone_bin, phase_code)
    return frames, limits


def run(source, timing="fast", frames=None, limits=None):
    if frames is None:
        frames, limits = engine_inputs()
    machine = sequencer.Sequencer(microcode.assemble(source), limits, frames, TWIDDLE,
                                  model.window_words("hann"), 2, sequencer.TIMING_PROFILES[timing])
    return machine.run(0)


def test_condition_before_operation():
    result = run("""
        SET   LOOP=2
        DEC   X=LOOP_ZERO B=zero     ; LOOP was 2: not taken
zero:   NOP   B=next
        NOP
next:   DEC   X=LOOP_ZERO B=done     ; LOOP was 1
done:   LOAD  SRC=IMM IMM=1 B=store
        LOAD  SRC=IMM IMM=2
store:  STORE ADR=0
        HALT
""")
    assert result.results[0] == 1


def test_consume_on_find():
    source = """
        STEP  ADR=0x80
        CAPTURE
        NOP   X=CAPTURE_DONE
        NOP   X=CAPTURE_DONE
        HALT
"""
    try:
        run(source)
    except sequencer.ProgramError as error:
        assert "forever" in str(error)
    else:
        raise AssertionError("second wait on one capture done did not hang")


def test_order_dependence_is_detected():
    # TIMER used as a stand-in for the analysis done condition.
    source = """
        STEP  ADR=0x80
        CAPTURE
        NOP   X=CAPTURE_DONE
        SET   TIMER=5000
        NOP   X=TIMER_ZERO
        LOAD  SRC=TONE_POWER
        STORE ADR=0
        HALT
"""
    outcomes = {run(source, timing).outcome() for timing in sequencer.TIMING_PROFILES}
    assert len(outcomes) > 1


def test_lost_frame_start():
    frames, _ = engine_inputs()
    other = model.loopback_frames(40, 73, 4000, 120, -50, 2, 5)
    window = model.window_words("hann")
    plain = model.measure(frames[0], 40, 2, 9, TWIDDLE, window)
    shifted = model.measure(other, 40, 2, 9, TWIDDLE, window)
    timing = sequencer.TIMING_PROFILES["fast"]

    def capture(missed):
        engine = sequencer.Engine(timing, frames, TWIDDLE, window, start_misses={0: missed},
                                  first_frames={0: other})
        engine.arm(1000, 0, 40, 2, 9)
        kinds = [event[2] for event in sorted(engine.events)]
        return engine.captures[0], kinds

    clean, kinds = capture(set())
    assert "fault" not in kinds and clean.begins == (0, 0, 0, 0)
    assert clean.fields == shifted
    assert clean.done_ps - clean.first_ps < 2 * sequencer.FRAME_PS

    # one channel late
    late, kinds = capture({1})
    assert kinds.index("fault") < kinds.index("capture_done") and late.faulted
    assert late.begins == (0, 1, 0, 0)
    assert late.done_ps - clean.done_ps == sequencer.FRAME_PS
    assert late.fields[1] == plain[1]
    assert [late.fields[channel] for channel in (0, 2, 3)] == [shifted[channel] for channel in (0, 2, 3)]

    # every channel late
    everyone, kinds = capture({0, 1, 2, 3})
    assert "fault" not in kinds and not everyone.faulted
    assert everyone.begins == (1, 1, 1, 1) and everyone.fields == plain
    assert everyone.done_ps == late.done_ps


def test_cases_generate():
    for spec in generate_cases.CASES:
        case = generate_cases.build(spec)
        assert case["run"].fft_cycles == model.FFT_CYCLES


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS " + name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
