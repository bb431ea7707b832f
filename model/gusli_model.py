import math

import numpy as np

POINTS = 512
WORDS_PER_BANK = 256
CHANNELS = 4
PASSES = 10
PHASE_UNITS = 65536

# FFT SCHEDULE (core cycles)
FFT_READS_PER_PASS = 256
FFT_PIPELINE_DEPTH = 7         # read issue to write-back
FFT_PASS_CYCLES = FFT_READS_PER_PASS + FFT_PIPELINE_DEPTH

# FFT_CYCLES spans the first read of pass 0 to the last write-back of pass 9. The overhead counts
# any cycle inside that span beyond ten drained passes, such as a turnaround at a pass boundary.
FFT_COUNT_OVERHEAD = 0
FFT_CYCLES = PASSES * FFT_PASS_CYCLES + FFT_COUNT_OVERHEAD
FFT_START_CYCLES = 3           # coefficient prefetch before the span
FFT_FINISH_CYCLES = 1          # done pulse after the span
FFT_CYCLE_TARGET = 2650

# ANALYSIS SCHEDULE (core cycles)
ANALYSIS_READ_CYCLES = CHANNELS * POINTS
ANALYSIS_LATENCY = 20          # bank read, power, CORDIC of the last channel

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

BIT_REVERSE = np.array([int(format(k, "09b")[::-1], 2) for k in range(POINTS)], dtype=np.int64)


# FIXED-POINT HELPERS
def round15(value):
    return (value + (1 << 14)) >> 15


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_pair(word):
    return signed16(word >> 16), signed16(word)


def pack_pair(high, low):
    return ((int(high) & 0xFFFF) << 16) | (int(low) & 0xFFFF)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# COEFFICIENT RAMS
def twiddle_words():
    words = []
    for t in range(WORDS_PER_BANK):
        angle = 2.0 * math.pi * t / POINTS
        real = round_half_away(32767.0 * math.cos(angle))
        imaginary = round_half_away(-32767.0 * math.sin(angle))
        words.append(pack_pair(real, imaginary))
    return words


def window_values(kind):
    if kind == "rectangular":
        return [32767] * POINTS
    if kind == "hann":
        return [round_half_away(32767.0 * (0.5 - 0.5 * math.cos(2.0 * math.pi * n / POINTS)))
                for n in range(POINTS)]
    raise ValueError("unknown window " + kind)


def window_words(kind):
    values = window_values(kind)
    return [pack_pair(values[2 * k + 1], values[2 * k]) for k in range(WORDS_PER_BANK)]


# BLOCK-FLOATING-POINT FFT
class FftResult:
    def __init__(self, real, imaginary, exponent, shifts, peaks, saturations):
        self.real = real                  # natural bin order
        self.imaginary = imaginary
        self.exponent = exponent
        self.shifts = shifts              # block shift of passes 1 to 9
        self.peaks = peaks                # peak magnitude written by passes 0 to 9
        self.saturations = saturations    # clipped parts in passes 0 to 9


def block_shift(peak):
    if peak >= 1 << 14:
        return 2
    if peak >= 1 << 13:
        return 1
    return 0


def fft(real, imaginary, twiddle, window):
    x_real = np.asarray(real, dtype=np.int64).copy()
    x_imag = np.asarray(imaginary, dtype=np.int64).copy()
    assert x_real.shape == (POINTS,) and x_imag.shape == (POINTS,)
    assert x_real.min() >= -32768 and x_real.max() <= 32767
    assert x_imag.min() >= -32768 and x_imag.max() <= 32767

    window_coefficients = np.zeros(POINTS, dtype=np.int64)
    for k, word in enumerate(window):
        high, low = unpack_pair(word)
        window_coefficients[2 * k] = low
        window_coefficients[2 * k + 1] = high
    twiddle_real = np.array([unpack_pair(word)[0] for word in twiddle], dtype=np.int64)
    twiddle_imag = np.array([unpack_pair(word)[1] for word in twiddle], dtype=np.int64)

    peaks = []
    saturations = []
    shifts = []

    # PASS 0, WINDOW
    product_real = round15(x_real * window_coefficients)
    product_imag = round15(x_imag * window_coefficients)
    x_real = sat16(product_real)
    x_imag = sat16(product_imag)
    saturations.append(int(np.count_nonzero(x_real != product_real) + np.count_nonzero(x_imag != product_imag)))
    peaks.append(int(max(np.abs(x_real).max(), np.abs(x_imag).max())))

    # PASSES 1 TO 9, RADIX-2 DIF
    index = np.arange(POINTS, dtype=np.int64)
    for stage in range(1, PASSES):
        shift = block_shift(peaks[-1])
        shifts.append(shift)
        half_span = 1 << (9 - stage)
        upper = index[(index & half_span) == 0]
        lower = upper + half_span
        t = (upper % half_span) << (stage - 1)
        wr = twiddle_real[t]
        wi = twiddle_imag[t]

        a_real = x_real[upper] >> shift
        a_imag = x_imag[upper] >> shift
        b_real = x_real[lower] >> shift
        b_imag = x_imag[lower] >> shift

        sum_real = a_real + b_real
        sum_imag = a_imag + b_imag
        difference_real = a_real - b_real
        difference_imag = a_imag - b_imag
        rotated_real = round15(difference_real * wr - difference_imag * wi)
        rotated_imag = round15(difference_real * wi + difference_imag * wr)

        next_real = np.empty(POINTS, dtype=np.int64)
        next_imag = np.empty(POINTS, dtype=np.int64)
        next_real[upper] = sum_real
        next_imag[upper] = sum_imag
        next_real[lower] = sat16(rotated_real)
        next_imag[lower] = sat16(rotated_imag)

        # The sum is never clipped in hardware, so an overflow here is a model fault.
        assert np.abs(sum_real).max() <= 32767 and np.abs(sum_imag).max() <= 32767
        saturations.append(int(np.count_nonzero(next_real[lower] != rotated_real)
                               + np.count_nonzero(next_imag[lower] != rotated_imag)))
        x_real = next_real
        x_imag = next_imag
        peaks.append(int(max(np.abs(x_real).max(), np.abs(x_imag).max())))

    return FftResult(x_real[BIT_REVERSE], x_imag[BIT_REVERSE], sum(shifts), shifts, peaks, saturations)


# ANALYSIS
def cordic_phase(real, imaginary):
    x = int(real) * 4
    y = int(imaginary) * 4
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % PHASE_UNITS


def excluded_bins(tone_bin, band):
    k = np.arange(POINTS, dtype=np.int64)
    distance = np.abs(k - tone_bin)
    distance = np.minimum(distance, POINTS - distance)
    return (distance <= band) | (k == 0)


def analyse(spectrum, tone_bin, band, phase_code):
    real = spectrum.real
    imag = spectrum.imaginary
    power = real * real + imag * imag
    outside = ~excluded_bins(tone_bin, band)
    if outside.any():
        candidates = np.where(outside, power, -1)
        spur_bin = int(np.argmax(candidates))
        spur_power = int(power[spur_bin])
    else:
        spur_bin = 0
        spur_power = 0
    return {
        "tone_power": int(power[tone_bin]),
        "tone_phase": cordic_phase(real[tone_bin], imag[tone_bin]),
        "spur_power": spur_power,
        "spur_bin": spur_bin,
        "noise_sum": int(power[outside].sum()),
        "exponent": spectrum.exponent,
        "tone_bin": tone_bin,
        "expected_phase": (phase_code << 8) & 0xFFFF,
    }


FIELD_ORDER = ("tone_power", "tone_phase", "spur_power", "spur_bin", "noise_sum",
               "exponent", "tone_bin", "expected_phase")


def measure(frame, tone_bin, band, phase_code, twiddle, window):
    channels = []
    for channel in range(CHANNELS):
        spectrum = fft(frame[channel].real, frame[channel].imag, twiddle, window)
        fields = analyse(spectrum, tone_bin, band, phase_code)
        fields["saturations"] = sum(spectrum.saturations)
        channels.append(fields)
    return channels


# RF LOOPBACK
CHANNEL_GAIN = (1.00, 0.96, 0.99, 0.93)
CHANNEL_PHASE_DEGREES = (2.5, -4.0, 7.0, -1.5)
CHANNEL_DC = ((12, -7), (-9, 5), (6, 11), (-4, -10))
CHANNEL_SPUR_DEGREES = (10.0, 75.0, 140.0, 205.0)


class IntegerFrame:
    def __init__(self, real, imag):
        self.real = real
        self.imag = imag


def step_word(tone_bin, phase_code):
    return ((phase_code & 0xFF) << 24) | ((tone_bin & 0x1FF) << 15)


def loopback_frames(tone_bin, phase_code, amplitude, spur_bin, spur_dbc, noise_lsb, seed, dc=True):
    """Samples of the four channels for frame counts 0 to 511, as 16-bit integers."""
    m = np.arange(POINTS)
    frames = []
    for channel in range(CHANNELS):
        tone_angle = (2.0 * np.pi * tone_bin * m / POINTS
                      + 2.0 * np.pi * phase_code / 256.0
                      + np.radians(CHANNEL_PHASE_DEGREES[channel]))
        signal = amplitude * CHANNEL_GAIN[channel] * np.exp(1j * tone_angle)
        spur_amplitude = amplitude * 10.0 ** (spur_dbc / 20.0)
        spur_angle = 2.0 * np.pi * spur_bin * m / POINTS + np.radians(CHANNEL_SPUR_DEGREES[channel])
        signal = signal + spur_amplitude * np.exp(1j * spur_angle)
        if dc:
            signal = signal + complex(*CHANNEL_DC[channel])

        generator = np.random.RandomState((seed * 8 + channel) & 0x7FFFFFFF)
        noise = (generator.randint(-noise_lsb, noise_lsb + 1, size=(2, POINTS))
                 + generator.randint(-noise_lsb, noise_lsb + 1, size=(2, POINTS)))
        real = np.floor(signal.real + 0.5).astype(np.int64) + noise[0]
        imag = np.floor(signal.imag + 0.5).astype(np.int64) + noise[1]
        frames.append(IntegerFrame(np.clip(real, -32768, 32767), np.clip(imag, -32768, 32767)))
    return frames


def sample_word(real, imag):
    return pack_pair(real, imag)
