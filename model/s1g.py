# S1G 1 MHz single-stream transmitter and floating-point reference receiver
import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

FFT_SIZE = 32
GUARD = 8
SYMBOL_SAMPLES = 40
STF_SAMPLES = 160
LTF_SAMPLES = 160
SIG_SYMBOLS = 6
SERVICE_BITS = 16
TAIL_BITS = 6

# IEEE Std 802.11-2020, Clause 23 (S1G PHY specification), 1 MHz LTF, subcarriers -16..15
LTF_SEQUENCE = np.array(
    [0, 0, 0, 1, -1, 1, -1, -1, 1, -1, 1, 1, -1, 1, 1, 1, 0,
     -1, -1, -1, 1, -1, -1, -1, 1, -1, 1, 1, 1, -1, 0, 0], dtype=float)

USED = np.array([k for k in range(-13, 14) if k != 0])
PILOTS = np.array([-7, 7])
DATA = np.array([k for k in USED if k not in (-7, 7)])

# STF tones at multiples of 4, so the field repeats every 8 samples. The
# receiver relies only on that period.
STF_TONES = {-12: -1 - 1j, -8: -1 - 1j, -4: 1 + 1j, 4: -1 - 1j, 8: 1 + 1j, 12: 1 + 1j}

# MCS: modulation bits per subcarrier, rate code, data bits per symbol
MCS_TABLE = {
    0: (1, 0, 12),
    1: (2, 0, 24),
    2: (2, 2, 36),
    3: (4, 0, 48),
    4: (4, 2, 72),
    5: (6, 1, 96),
    6: (6, 2, 108),
    7: (6, 3, 120),
}

# IEEE Std 802.11-2020, Clause 17 (OFDM PHY specification), Convolutional encoder:
# kept positions per puncturing period
PUNCTURE = {
    0: (np.array([1]), np.array([1])),
    1: (np.array([1, 1]), np.array([1, 0])),
    2: (np.array([1, 1, 0]), np.array([1, 0, 1])),
    3: (np.array([1, 1, 0, 1, 0]), np.array([1, 0, 1, 0, 1])),
}
RATE_NAMES = {0: "1/2", 1: "2/3", 2: "3/4", 3: "5/6"}

SIG_REPEAT_PATTERN = np.array([1, 0, 0, 0, 0, 1, 0, 1, 0, 1, 1, 1], dtype=np.uint8)

# IEEE Std 802.11-2020, Clause 17, Subcarrier modulation mapping: Gray levels
QAM_LEVELS = {
    1: {(0,): -1, (1,): 1},
    2: {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3},
    3: {(0, 0, 0): -7, (0, 0, 1): -5, (0, 1, 1): -3, (0, 1, 0): -1,
        (1, 1, 0): 1, (1, 1, 1): 3, (1, 0, 1): 5, (1, 0, 0): 7},
}
QAM_NORMALIZATION = {1: 1.0, 2: 1 / np.sqrt(2), 4: 1 / np.sqrt(10), 6: 1 / np.sqrt(42)}


def bin_index(k):
    return np.asarray(k) % FFT_SIZE


# Scrambler and pilot polarity, IEEE Std 802.11-2020, Clause 17 (data scrambler, pilot subcarriers)

def scrambler_sequence(state, count):
    """Output of x^7 + x^4 + 1 from a 7-bit state (x1 in bit 0)."""
    bits = [(state >> i) & 1 for i in range(7)]
    out = np.zeros(count, dtype=np.uint8)
    for n in range(count):
        bit = bits[6] ^ bits[3]
        out[n] = bit
        bits = [bit] + bits[:6]
    return out


PILOT_POLARITY = 1 - 2 * scrambler_sequence(0x7F, 127).astype(int)


def pilot_values(symbol):
    sign = PILOT_POLARITY[symbol % 127]
    if symbol % 2 == 0:
        return sign * np.array([1.0, -1.0])
    return sign * np.array([-1.0, 1.0])


# Convolutional code, K = 7, generators 133 and 171 (octal)

def _trellis():
    next_state = np.zeros((64, 2), dtype=np.int64)
    output = np.zeros((64, 2), dtype=np.int64)
    for state in range(64):
        s = [(state >> i) & 1 for i in range(6)]
        for bit in range(2):
            a = bit ^ s[4] ^ s[3] ^ s[1] ^ s[0]
            b = bit ^ s[5] ^ s[4] ^ s[3] ^ s[0]
            next_state[state, bit] = (bit << 5) | (state >> 1)
            output[state, bit] = 2 * a + b
    return next_state, output


NEXT_STATE, OUTPUT = _trellis()
PREDECESSOR = np.array([[((ns & 31) << 1) | x for x in range(2)] for ns in range(64)])
PREDECESSOR_OUTPUT = np.array(
    [[OUTPUT[PREDECESSOR[ns, x], ns >> 5] for x in range(2)] for ns in range(64)])


def bcc_encode(bits):
    state = 0
    coded = np.zeros((len(bits), 2), dtype=np.uint8)
    for n, bit in enumerate(bits):
        out = OUTPUT[state, bit]
        coded[n] = (out >> 1, out & 1)
        state = NEXT_STATE[state, bit]
    return coded


def puncture(coded, rate):
    keep_a, keep_b = PUNCTURE[rate]
    period = len(keep_a)
    steps = len(coded)
    assert steps % period == 0
    mask = np.stack([np.tile(keep_a, steps // period), np.tile(keep_b, steps // period)], axis=1)
    return coded[mask.astype(bool)]


def depuncture(soft, rate, steps):
    """Soft values in sent order to (steps, 2), zeros at punctured positions."""
    keep_a, keep_b = PUNCTURE[rate]
    period = len(keep_a)
    mask = np.stack([np.tile(keep_a, steps // period), np.tile(keep_b, steps // period)], axis=1)
    out = np.zeros(soft.shape[:-1] + (steps, 2), dtype=soft.dtype)
    out[..., mask.astype(bool)] = soft
    return out


def viterbi_forward(soft, start_state=0):
    """ACS over soft values (packets, steps, 2), positive for a 1.

    Returns packed decisions (packets, steps) uint64 with bit s the
    predecessor choice of state s, and the final path metrics.
    """
    packets, steps, _ = soft.shape
    metric = np.full((packets, 64), -1e9 if soft.dtype.kind == "f" else -(1 << 28), dtype=soft.dtype)
    metric[:, start_state] = 0
    decisions = np.zeros((packets, steps), dtype=np.uint64)
    weights = (np.uint64(1) << np.arange(64, dtype=np.uint64))
    pred0, pred1 = PREDECESSOR[:, 0], PREDECESSOR[:, 1]
    out0, out1 = PREDECESSOR_OUTPUT[:, 0], PREDECESSOR_OUTPUT[:, 1]
    for t in range(steps):
        a = soft[:, t, 0:1]
        b = soft[:, t, 1:2]
        branch = np.concatenate([-a - b, b - a, a - b, a + b], axis=1)
        cand0 = metric[:, pred0] + branch[:, out0]
        cand1 = metric[:, pred1] + branch[:, out1]
        choose = cand1 > cand0
        metric = np.where(choose, cand1, cand0)
        decisions[:, t] = (choose.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
    return decisions, metric


def traceback(decisions, end_state, first, last):
    """Bits of steps first..last-1, tracing back from end_state after step last-1."""
    packets = decisions.shape[0]
    state = np.asarray(end_state, dtype=np.int64).copy()
    if state.ndim == 0:
        state = np.full(packets, int(state))
    bits = np.zeros((packets, last - first), dtype=np.uint8)
    rows = np.arange(packets)
    for t in range(last - 1, first - 1, -1):
        bits[:, t - first] = state >> 5
        choice = (decisions[rows, t] >> state.astype(np.uint64)) & np.uint64(1)
        state = ((state & 31) << 1) | choice.astype(np.int64)
    return bits


def viterbi_decode(soft):
    """Full-packet Viterbi from state 0 to state 0, soft (steps, 2) or (packets, steps, 2)."""
    single = soft.ndim == 2
    if single:
        soft = soft[None]
    decisions, _ = viterbi_forward(soft)
    bits = traceback(decisions, 0, 0, soft.shape[1])
    return bits[0] if single else bits


# Interleaver, IEEE Std 802.11-2020, Clause 17, Data interleaving

def interleaver_positions(bits_per_subcarrier):
    coded_per_symbol = 24 * bits_per_subcarrier
    rows = 3 * bits_per_subcarrier
    s = max(bits_per_subcarrier // 2, 1)
    k = np.arange(coded_per_symbol)
    i = rows * (k % 8) + k // 8
    j = s * (i // s) + (i + coded_per_symbol - (8 * i) // coded_per_symbol) % s
    return j


# Constellation mapping

def map_bits(bits, bits_per_subcarrier):
    groups = bits.reshape(-1, bits_per_subcarrier)
    if bits_per_subcarrier == 1:
        return (2.0 * groups[:, 0] - 1.0).astype(complex)
    half = bits_per_subcarrier // 2
    table = QAM_LEVELS[half]
    i_level = np.array([table[tuple(g[:half])] for g in groups], dtype=float)
    q_level = np.array([table[tuple(g[half:])] for g in groups], dtype=float)
    return (i_level + 1j * q_level) * QAM_NORMALIZATION[bits_per_subcarrier]


def ofdm_symbol(tones):
    """Time samples of one symbol with its guard interval, tones indexed -16..15."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[bin_index(np.arange(-16, 16))] = tones
    body = np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(26)
    return np.concatenate([body[-GUARD:], body])


def data_tones(points, symbol):
    tones = np.zeros(32, dtype=complex)
    tones[DATA + 16] = points
    tones[PILOTS + 16] = pilot_values(symbol)
    return tones


# SIG field

def crc4(bits):
    """Four most significant bits of the HT-SIG CRC (IEEE Std 802.11-2020, Clause 19, CRC calculation
    for HT-SIG), first bit c7."""
    register = [1] * 8
    for bit in bits:
        feedback = bit ^ register[7]
        register = [feedback, register[0] ^ feedback, register[1] ^ feedback] + register[2:7]
    return np.array([1 - register[7 - i] for i in range(4)], dtype=np.uint8)


def _lsb_first(value, width):
    return [(value >> i) & 1 for i in range(width)]


def sig_bits(mcs, length, fields=None):
    f = {"nsts": 0, "short_gi": 0, "coding": 0, "stbc": 0, "reserved": 1,
         "aggregation": 0, "response": 0, "smoothing": 1, "traveling": 0, "ndp": 0}
    if fields:
        f.update(fields)
    bits = (_lsb_first(f["nsts"], 2) + [f["short_gi"]] + _lsb_first(f["coding"], 2)
            + [f["stbc"], f["reserved"]] + _lsb_first(mcs, 4) + [f["aggregation"]]
            + _lsb_first(length, 9) + _lsb_first(f["response"], 2)
            + [f["smoothing"], f["traveling"], f["ndp"]])
    bits = np.array(bits, dtype=np.uint8)
    return np.concatenate([bits, crc4(bits), np.zeros(TAIL_BITS, dtype=np.uint8)])


def parse_sig(bits):
    def value(first, width):
        return int(sum(int(bits[first + i]) << i for i in range(width)))
    fields = {
        "nsts": value(0, 2), "short_gi": value(2, 1), "coding": value(3, 2),
        "stbc": value(5, 1), "mcs": value(7, 4), "aggregation": value(11, 1),
        "length": value(12, 9), "traveling": value(24, 1),
    }
    fields["crc_ok"] = bool(np.array_equal(crc4(bits[:26]), bits[26:30]))
    fields["ok"] = (fields["crc_ok"] and fields["nsts"] == 0 and fields["short_gi"] == 0
                    and fields["coding"] == 0 and fields["stbc"] == 0
                    and fields["aggregation"] == 0 and fields["traveling"] == 0
                    and fields["mcs"] <= 7 and 1 <= fields["length"] <= 511)
    return fields


def symbol_count(mcs, length):
    data_bits = MCS_TABLE[mcs][2]
    return -(-(SERVICE_BITS + 8 * length + TAIL_BITS) // data_bits)


# Transmitter

def preamble():
    stf_tones = np.zeros(32, dtype=complex)
    for k, v in STF_TONES.items():
        stf_tones[k + 16] = v * np.sqrt(26 / 12)
    stf_body = ofdm_symbol(stf_tones)[GUARD:]
    stf = np.tile(stf_body, 5)
    ltf_body = ofdm_symbol(LTF_SEQUENCE)[GUARD:]
    ltf_first = np.concatenate([ltf_body[-16:], ltf_body, ltf_body])
    ltf_second = np.concatenate([ltf_body[-GUARD:], ltf_body] * 2)
    return np.concatenate([stf, ltf_first, ltf_second])


def sig_symbols(mcs, length, fields=None):
    coded = bcc_encode(sig_bits(mcs, length, fields)).reshape(-1)
    positions = interleaver_positions(1)
    samples = []
    for n in range(SIG_SYMBOLS):
        c = coded[12 * n:12 * n + 12]
        sent = np.concatenate([c, c ^ SIG_REPEAT_PATTERN])
        interleaved = np.zeros(24, dtype=np.uint8)
        interleaved[positions] = sent
        samples.append(ofdm_symbol(data_tones(map_bits(interleaved, 1), n)))
    return np.concatenate(samples)


def data_field_bits(psdu, mcs, seed):
    data_bits = MCS_TABLE[mcs][2]
    symbols = symbol_count(mcs, len(psdu))
    total = symbols * data_bits
    bits = np.zeros(total, dtype=np.uint8)
    psdu_bits = np.unpackbits(np.frombuffer(bytes(psdu), dtype=np.uint8), bitorder="little")
    bits[SERVICE_BITS:SERVICE_BITS + len(psdu_bits)] = psdu_bits
    scrambled = bits ^ scrambler_sequence(seed, total)
    # pad ahead of the tail, so the encoder ends in state 0 at the last step
    scrambled[-TAIL_BITS:] = 0
    return scrambled


def data_symbols(psdu, mcs, seed):
    bits_per_subcarrier, rate, data_bits = MCS_TABLE[mcs]
    scrambled = data_field_bits(psdu, mcs, seed)
    sent = puncture(bcc_encode(scrambled), rate)
    coded_per_symbol = 24 * bits_per_subcarrier
    positions = interleaver_positions(bits_per_subcarrier)
    samples = []
    for n in range(len(scrambled) // data_bits):
        c = sent[coded_per_symbol * n:coded_per_symbol * (n + 1)]
        interleaved = np.zeros(coded_per_symbol, dtype=np.uint8)
        interleaved[positions] = c
        points = map_bits(interleaved, bits_per_subcarrier)
        samples.append(ofdm_symbol(data_tones(points, SIG_SYMBOLS + n)))
    return np.concatenate(samples)


def transmit(psdu, mcs, seed=0x5D, sig_fields=None):
    """Baseband PPDU at 1 Msps, unit mean power; t0 is sample 160."""
    return np.concatenate([preamble(), sig_symbols(mcs, len(psdu), sig_fields),
                           data_symbols(psdu, mcs, seed)])


def packet_samples(mcs, length):
    return STF_SAMPLES + LTF_SAMPLES + SIG_SYMBOLS * SYMBOL_SAMPLES + SYMBOL_SAMPLES * symbol_count(mcs, length)


# Reference receiver

def soft_demap(z, gain, bits_per_subcarrier):
    """Soft bits (positive for a 1) of equalized points z = X |H|^2, gain = |H|^2."""
    if bits_per_subcarrier == 1:
        return z.real[:, None]
    half = bits_per_subcarrier // 2
    a = gain * QAM_NORMALIZATION[bits_per_subcarrier]
    columns = []
    for axis in (z.real, z.imag):
        columns.append(axis)
        if half >= 2:
            columns.append((2 if half == 2 else 4) * a - np.abs(axis))
        if half == 3:
            columns.append(2 * a - np.abs(np.abs(axis) - 4 * a))
    return np.stack(columns, axis=1)


def quantize_soft(values, step):
    return np.clip(np.round(values / step), -3, 3)


class Receiver:
    """One channel: grid start g (frame of LTF-A's guard interval), frequency in turns per sample."""

    def __init__(self, samples, grid, frequency, soft_bits=None, fine_frequency=False):
        self.samples = samples
        self.grid = grid
        self.frequency = frequency
        self.phase = 0.0
        self.soft_bits = soft_bits
        self.fine_frequency = fine_frequency
        self.estimate = None
        self.symbol_errors = []

    def window(self, symbol):
        first = self.grid + SYMBOL_SAMPLES * symbol + 6
        if first < 0 or first + FFT_SIZE > len(self.samples):
            return None
        y = self.samples[first:first + FFT_SIZE]
        n = np.arange(FFT_SIZE)
        rotated = y * np.exp(-2j * np.pi * (self.phase + n * self.frequency))
        return np.fft.fft(rotated)[bin_index(np.arange(-16, 16))]

    def advance(self, theta):
        self.phase += SYMBOL_SAMPLES * self.frequency + theta / (2 * np.pi)
        self.frequency += theta / (2 * np.pi) / 64

    def train(self):
        y_a = self.window(0)
        self.advance(0.0)
        y_b = self.window(1)
        if y_a is None or y_b is None:
            return False
        theta = 0.0
        if self.fine_frequency:
            theta = np.angle(np.sum(y_b * np.conj(y_a)))
            self.frequency += theta / (2 * np.pi) / SYMBOL_SAMPLES
        self.phase += SYMBOL_SAMPLES * self.frequency + theta / (2 * np.pi)
        self.estimate = (LTF_SEQUENCE * y_a + LTF_SEQUENCE * y_b * np.exp(-1j * theta)) / 2
        used = USED + 16
        self.mean_gain = np.mean(np.abs(self.estimate[used]) ** 2)
        return True

    def equalize(self, symbol, pilot_index):
        y = self.window(symbol)
        if y is None:
            return None, None
        z = y * np.conj(self.estimate)
        pilots = pilot_values(pilot_index)
        s = np.sum(z[PILOTS + 16] * pilots)
        theta = np.angle(s)
        self.advance(theta)
        z_data = z[DATA + 16] * np.exp(-1j * theta)
        return z_data, np.abs(self.estimate[DATA + 16]) ** 2

    def soft_symbol(self, symbol, pilot_index, bits_per_subcarrier, reference=None):
        z, gain = self.equalize(symbol, pilot_index)
        if z is None:
            return None
        if reference is not None:
            error = z / gain - reference
            self.symbol_errors.append(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
        soft = soft_demap(z, gain, bits_per_subcarrier).reshape(-1)
        if self.soft_bits:
            half_spacing = self.mean_gain * QAM_NORMALIZATION[bits_per_subcarrier]
            step = 2.0 ** np.floor(np.log2(half_spacing / 2))
            soft = quantize_soft(soft, step)
        else:
            soft = soft / self.mean_gain
        return soft[interleaver_positions(bits_per_subcarrier)]

    def decode(self):
        """Returns (SIG fields, PSDU bytes or None)."""
        if not self.train():
            return None, None
        combined = []
        for n in range(SIG_SYMBOLS):
            soft = self.soft_symbol(2 + n, n, 1)
            if soft is None:
                return None, None
            sign = 1 - 2 * SIG_REPEAT_PATTERN.astype(float)
            combined.append(soft[:12] + sign * soft[12:])
        coded = np.concatenate(combined).reshape(-1, 2)
        fields = parse_sig(viterbi_decode(coded))
        if not fields["ok"]:
            return fields, None
        bits_per_subcarrier, rate, data_bits = MCS_TABLE[fields["mcs"]]
        symbols = symbol_count(fields["mcs"], fields["length"])
        soft = []
        for n in range(symbols):
            values = self.soft_symbol(8 + n, SIG_SYMBOLS + n, bits_per_subcarrier)
            if values is None:
                return fields, None
            soft.append(values)
        steps = symbols * data_bits
        bits = viterbi_decode(depuncture(np.concatenate(soft), rate, steps))
        state = 0
        for i in range(7):
            state |= int(bits[i]) << (6 - i)
        descrambled = bits.copy()
        descrambled[7:] ^= scrambler_sequence(state, steps - 7)
        psdu_bits = descrambled[SERVICE_BITS:SERVICE_BITS + 8 * fields["length"]]
        return fields, np.packbits(psdu_bits, bitorder="little").tobytes()

    def evm(self, psdu, mcs, seed):
        """Mean error power over SIG and data, relative to the constellation."""
        if not self.train():
            return np.inf
        coded = bcc_encode(sig_bits(mcs, len(psdu))).reshape(-1)
        positions = interleaver_positions(1)
        for n in range(SIG_SYMBOLS):
            c = coded[12 * n:12 * n + 12]
            interleaved = np.zeros(24, dtype=np.uint8)
            interleaved[positions] = np.concatenate([c, c ^ SIG_REPEAT_PATTERN])
            self.soft_symbol(2 + n, n, 1, reference=map_bits(interleaved, 1))
        bits_per_subcarrier, rate, _ = MCS_TABLE[mcs]
        sent = puncture(bcc_encode(data_field_bits(psdu, mcs, seed)), rate)
        per_symbol = 24 * bits_per_subcarrier
        positions = interleaver_positions(bits_per_subcarrier)
        for n in range(len(sent) // per_symbol):
            interleaved = np.zeros(per_symbol, dtype=np.uint8)
            interleaved[positions] = sent[per_symbol * n:per_symbol * (n + 1)]
            if self.soft_symbol(8 + n, SIG_SYMBOLS + n, bits_per_subcarrier,
                                reference=map_bits(interleaved, bits_per_subcarrier)) is None:
                return np.inf
        return float(np.mean(self.symbol_errors))


def self_check():
    """Known sequences and a noiseless loop-back at every MCS."""
    assert list(scrambler_sequence(0x7F, 16)) == [0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0]
    assert list(PILOT_POLARITY[:8]) == [1, 1, 1, 1, -1, -1, -1, 1]
    for bits_per_subcarrier in (1, 2, 4, 6):
        assert sorted(interleaver_positions(bits_per_subcarrier)) == list(range(24 * bits_per_subcarrier))
    rng = np.random.default_rng(1)
    for mcs in range(8):
        psdu = rng.integers(0, 256, 40, dtype=np.uint8).tobytes()
        seed = int(rng.integers(1, 128))
        samples = transmit(psdu, mcs, seed)
        assert len(samples) == packet_samples(mcs, len(psdu))
        padded = np.concatenate([np.zeros(20, complex), samples, np.zeros(20, complex)])
        fields, decoded = Receiver(padded, 20 + STF_SAMPLES + 80, 0.0).decode()
        assert fields["ok"] and fields["mcs"] == mcs and decoded == psdu, mcs
        fields, decoded = Receiver(padded, 20 + STF_SAMPLES + 80, 0.0, soft_bits=3).decode()
        assert decoded == psdu, mcs
    print("s1g: loop-back at MCS 0..7 decodes (float and 3-bit soft values)")


if __name__ == "__main__":
    self_check()
