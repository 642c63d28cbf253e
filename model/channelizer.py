# Composite 16 MHz signal, default prototype and the odd-stacked channelizer
import os

# One BLAS thread, so that every result is independent of the thread count
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

CHANNELS = 16
TAPS = 128
FRAME = 16
ADC_BITS = 12
ADC_MAX = (1 << (ADC_BITS - 1)) - 1
RING_MAX = (1 << 15) - 1
DC_GAIN = 8
COEFFICIENT_SCALE = 32768

PASSBAND_MHZ = 0.41
STOPBAND_MHZ = 0.59
STOPBAND_WEIGHT = 10.0


def channel_centre_mhz(channel):
    return channel + 0.5 if channel < 8 else channel - 15.5


# Default prototype

def design_prototype():
    """Weighted least-squares lowpass, 128 taps, linear phase, sum of taps 8."""
    grid = np.linspace(0.0, 8.0, 4001)
    passband = grid <= PASSBAND_MHZ
    stopband = grid >= STOPBAND_MHZ
    half = np.arange(TAPS // 2)
    basis = 2 * np.cos(2 * np.pi * np.outer(grid / FRAME, half + 0.5))
    weight = np.where(passband, 1.0, np.where(stopband, np.sqrt(STOPBAND_WEIGHT), 0.0))
    target = np.where(passband, 1.0, 0.0)
    solution = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)[0]
    taps = np.concatenate([solution[::-1], solution])
    return taps * DC_GAIN / taps.sum()


def quantize_prototype(taps):
    """16-bit taps (value/32768) whose sum is exactly 8."""
    codes = np.round(taps * COEFFICIENT_SCALE).astype(np.int64)
    # put the rounding residue on the two centre taps to keep the symmetry
    residue = DC_GAIN * COEFFICIENT_SCALE - int(codes.sum())
    centre = TAPS // 2
    codes[centre - 1] += residue // 2
    codes[centre] += residue - residue // 2
    assert codes.sum() == DC_GAIN * COEFFICIENT_SCALE
    assert codes.max() < 32768 and codes.min() >= -32768
    return codes


def default_coefficients():
    return quantize_prototype(design_prototype())


def prototype_response(codes, frequencies_mhz):
    n = np.arange(TAPS) - (TAPS - 1) / 2
    kernel = np.exp(-2j * np.pi * np.outer(np.asarray(frequencies_mhz) / FRAME, n))
    return np.abs((kernel * codes).sum(axis=1)) / codes.sum()


# Station signal at 16 Msps

INTERPOLATION_HALF = 320


def interpolation_filter():
    """Nyquist lowpass for 1 to 16 Msps: zero at every 16th tap, so the 1 MHz samples pass unchanged."""
    n = np.arange(-INTERPOLATION_HALF, INTERPOLATION_HALF + 1)
    return np.sinc(n / FRAME) * np.kaiser(len(n), 6.0)


INTERPOLATOR = interpolation_filter()


def interpolate(baseband):
    """16x interpolation; output sample 16 i + INTERPOLATION_HALF is baseband sample i."""
    out = np.zeros(FRAME * len(baseband) + 2 * INTERPOLATION_HALF, dtype=complex)
    for phase in range(FRAME):
        branch = INTERPOLATOR[phase::FRAME]
        filtered = np.convolve(baseband, branch)
        out[phase:phase + FRAME * len(filtered):FRAME] = filtered
    return out


class Station:
    """One packet's waveform at the ADC.

    start is the ADC line of interpolated sample 0, so baseband sample i lies
    at line start + INTERPOLATION_HALF + 16 i.
    """

    def __init__(self, baseband, channel, start, rms=100.0, frequency_offset_hz=0.0,
                 paths=((0, 1.0),)):
        self.baseband = baseband
        self.channel = channel
        self.start = start
        self.rms = rms
        self.frequency_offset_hz = frequency_offset_hz
        self.paths = paths

    def line_of(self, sample):
        return self.start + INTERPOLATION_HALF + FRAME * sample

    def waveform(self):
        upsampled = interpolate(self.baseband)
        longest = max(delay for delay, _ in self.paths)
        received = np.zeros(len(upsampled) + longest, dtype=complex)
        for delay, gain in self.paths:
            received[delay:delay + len(upsampled)] += gain * upsampled
        received /= np.sqrt(sum(abs(g) ** 2 for _, g in self.paths))
        lines = self.start + np.arange(len(received))
        offset = self.frequency_offset_hz / 16e6
        centre = channel_centre_mhz(self.channel) / FRAME
        received *= np.exp(2j * np.pi * (offset * (lines - self.start) + centre * lines))
        return self.rms * received


class Composite:
    def __init__(self, lines, rng, snr_db=30.0, station_rms=100.0):
        self.lines = lines
        self.samples = np.zeros(lines, dtype=complex)
        self.stations = []
        self.rng = rng
        self.snr_db = snr_db
        self.station_rms = station_rms

    def add(self, station):
        wave = station.waveform()
        first = max(station.start, 0)
        last = min(station.start + len(wave), self.lines)
        if last > first:
            self.samples[first:last] += wave[first - station.start:last - station.start]
        self.stations.append(station)

    def adc(self):
        """12-bit I and Q with white noise at the SNR in every 1 MHz channel."""
        noise_power = FRAME * self.station_rms ** 2 / 10 ** (self.snr_db / 10)
        noise = np.sqrt(noise_power / 2) * (self.rng.standard_normal(self.lines)
                                            + 1j * self.rng.standard_normal(self.lines))
        total = self.samples + noise
        peak = max(np.abs(total.real).max(), np.abs(total.imag).max())
        i_part = np.clip(np.round(total.real), -ADC_MAX - 1, ADC_MAX).astype(np.int64)
        q_part = np.clip(np.round(total.imag), -ADC_MAX - 1, ADC_MAX).astype(np.int64)
        return i_part + 1j * q_part, peak


# Channelizer

def channelize(x, codes, ring=True):
    """y_k[m] for frames m = 0 .. len(x)/16 - 1, frame m's newest sample x[16 m].

    Returns (frames, 16). With ring set, outputs are rounded and saturated to
    16 bits as written to the rings.
    """
    taps = codes / COEFFICIENT_SCALE
    frames = len(x) // FRAME
    padded = np.concatenate([np.zeros(TAPS, dtype=complex), np.asarray(x, dtype=complex)])
    # history[m, n] = x[16 m - n]
    index = TAPS + FRAME * np.arange(frames)[:, None] - np.arange(TAPS)[None, :]
    history = padded[index]
    q = np.arange(TAPS) // FRAME
    p = np.arange(TAPS) % FRAME
    weighted = history * (taps * (-1.0) ** q)
    branches = np.zeros((frames, FRAME), dtype=complex)
    for branch in range(FRAME):
        branches[:, branch] = weighted[:, p == branch].sum(axis=1)
    branches *= np.exp(1j * np.pi * np.arange(FRAME) / FRAME)
    y = FRAME * np.fft.ifft(branches, axis=1)
    y *= ((-1.0) ** np.arange(frames))[:, None]
    if ring:
        y = (np.clip(np.round(y.real), -RING_MAX - 1, RING_MAX)
             + 1j * np.clip(np.round(y.imag), -RING_MAX - 1, RING_MAX))
    return y


def frame_of_line(line):
    """Frame whose output is centred on ADC line 'line' (fractional): group delay 63.5 lines."""
    return (line + (TAPS - 1) / 2) / FRAME


def write_coefficients(path, codes):
    with open(path, "w") as out:
        out.write("// generated by model/make_cases.py\n")
        for code in codes:
            out.write(f"{int(code) & 0xFFFF:04x}\n")


def self_check():
    codes = default_coefficients()
    response = prototype_response(codes, [0.0, 0.2, PASSBAND_MHZ, STOPBAND_MHZ, 1.0, 2.0])
    print("prototype: sum", codes.sum() / COEFFICIENT_SCALE,
          "gain at 0, 0.2, 0.41, 0.59, 1, 2 MHz (dB):",
          np.round(20 * np.log10(response), 1))

    # every channel: a tone at its centre lands at DC of its own output only
    lines = 16 * 400
    n = np.arange(lines)
    for channel in range(CHANNELS):
        tone = 100 * np.exp(2j * np.pi * channel_centre_mhz(channel) / FRAME * n)
        y = channelize(tone, codes, ring=False)[200:]
        own = np.abs(y[:, channel]).mean()
        others = np.delete(np.abs(y), channel, axis=1).max()
        assert abs(own - 800) < 1 and others < 5, (channel, own, others)
        assert np.abs(np.diff(np.angle(y[:, channel]))).max() < 1e-6
    print("channelizer: a tone at each channel centre gives 8x at DC of that channel, other channels at least 44 dB lower")


if __name__ == "__main__":
    self_check()
