# Sync unit in integer arithmetic, and the calibration of SYNC_DROP_DELAY
import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys

import numpy as np

import channelizer
import s1g

LAG = 8
PLATEAU_FRAMES = 32
PLATEAU_LIMIT = 240
GRID_OFFSET = 80
DETECT_THRESHOLD = 12
DETECT_FLOOR = 256
SYNC_DROP_DELAY = 5
# SYNC_DROP_DELAY holds while its mean EVM is this close to the best delay's. At
# the reset threshold D 4 is ahead of D 5 by only 0.01 to 0.04 dB (seeds 1 to 3),
# and the RTL is frozen with 5.
EVM_TOLERANCE_DB = 0.1


def magnitude(re, im):
    big = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return big + (small >> 1)


def angle_code(re, im):
    """CORDIC result: angle in 2^-16 turns."""
    return int(round(np.arctan2(im, re) / (2 * np.pi) * 65536)) & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class SyncChannel:
    """Leaky autocorrelation at lag 8 and the plateau and drop test of one channel."""

    def __init__(self, threshold=DETECT_THRESHOLD, floor=DETECT_FLOOR, drop_at_half=False):
        self.threshold = threshold
        self.floor = floor
        # drop_at_half: the earlier rule (drop below T P / 2, frequency from the
        # frame before the drop), kept for comparison
        self.drop_at_half = drop_at_half
        self.clear()

    def clear(self):
        self.c_re = 0
        self.c_im = 0
        self.power = 0
        self.passes = 0
        self.plateau = 0
        self.on_plateau = False
        self.entry_code = 0

    def update(self, current, past):
        """One valid frame: current = y[m], past = y[m-8], integer pairs (I, Q).

        Returns the frequency code (2^-16 turns per sample) if m is the drop frame.
        """
        re, im = current
        past_re, past_im = past
        c_re = (re * past_re + im * past_im) >> 8
        c_im = (im * past_re - re * past_im) >> 8
        p = (re * re + im * im) >> 8
        previous = (self.c_re, self.c_im)
        self.c_re += (c_re - self.c_re) >> 3
        self.c_im += (c_im - self.c_im) >> 3
        self.power += (p - self.power) >> 3
        size = magnitude(self.c_re, self.c_im)

        if self.on_plateau:
            drop_scale = 32 if self.drop_at_half else 16
            if drop_scale * size < self.threshold * self.power:
                code = self.entry_code
                if self.drop_at_half:
                    code = signed16(angle_code(*previous)) >> 3
                self.clear()
                return code
            self.plateau += 1
            if self.plateau > PLATEAU_LIMIT:
                self.clear()
            return None

        if 16 * size >= self.threshold * self.power and self.power >= self.floor:
            self.passes += 1
            if self.passes == PLATEAU_FRAMES:
                self.on_plateau = True
                self.entry_code = signed16(angle_code(self.c_re, self.c_im)) >> 3
        else:
            self.passes = 0
        return None


def ring_pair(value):
    return int(value.real), int(value.imag)


def detect(samples, first, last, threshold=DETECT_THRESHOLD, floor=DETECT_FLOOR, drop_at_half=False):
    """Search one channel's ring values from frame 'first' (start of search).

    Returns (drop frame, frequency code) or None.
    """
    unit = SyncChannel(threshold, floor, drop_at_half)
    for m in range(first + LAG, min(last, len(samples))):
        code = unit.update(ring_pair(samples[m]), ring_pair(samples[m - LAG]))
        if code is not None:
            return m, code
    return None


def grid_of(drop, delay=SYNC_DROP_DELAY):
    return drop - delay + GRID_OFFSET


# Calibration

def trial(rng, clean, codes, two_paths=None, psdu_length=24, mcs=7):
    """One packet on a random channel; clean means no noise, offset, echo or neighbour."""
    channel = int(rng.integers(16))
    psdu = rng.integers(0, 256, psdu_length, dtype=np.uint8).tobytes()
    seed = int(rng.integers(1, 128))
    baseband = s1g.transmit(psdu, mcs, seed)
    start = int(rng.integers(4000, 4016))
    lines = start + 16 * len(baseband) + 2000
    composite = channelizer.Composite(lines, rng, snr_db=200.0 if clean else 30.0)
    paths = [(0, 1.0)]
    if two_paths or (two_paths is None and not clean and rng.random() < 0.5):
        delay = int(rng.integers(1, 17)) if two_paths is None else two_paths
        paths.append((delay, rng.uniform(0.2, 0.7) * np.exp(2j * np.pi * rng.random())))
    offset = 0.0 if clean else rng.uniform(-10e3, 10e3)
    station = channelizer.Station(baseband, channel, start, frequency_offset_hz=offset, paths=tuple(paths))
    if not clean:
        for neighbour in ((channel + 1) % 16, (channel - 1) % 16):
            other = s1g.transmit(rng.integers(0, 256, 60, dtype=np.uint8).tobytes(), 7, 5)
            composite.add(channelizer.Station(other, neighbour, int(rng.integers(0, lines // 2))))
    composite.add(station)
    adc, _ = composite.adc()
    ring = channelizer.channelize(adc, codes)[:, channel]
    t0 = channelizer.frame_of_line(station.line_of(s1g.STF_SAMPLES))
    return {"t0": t0, "ring": ring, "station": station, "psdu": psdu, "mcs": mcs, "seed": seed}


def window_evm(packet, offsets):
    """(grid error, EVM in dB) for grid starts around t0 + 80, at the true frequency."""
    results = []
    base = int(np.floor(packet["t0"])) + GRID_OFFSET
    for offset in offsets:
        grid = base + offset
        receiver = s1g.Receiver(packet["ring"], grid, packet["station"].frequency_offset_hz / 1e6)
        error = receiver.evm(packet["psdu"], packet["mcs"], packet["seed"])
        results.append((grid - (packet["t0"] + GRID_OFFSET), 10 * np.log10(error)))
    return results


def isi_free_range(rng, codes, trials, limit_db=-33.0):
    """Grid errors (1-frame bins) whose mean EVM stays below limit_db, noise-free, three channels."""
    low, high = -np.inf, np.inf
    for two_paths in (None, 8, 16):
        points = []
        for _ in range(trials):
            points += window_evm(trial(rng, True, codes, two_paths=two_paths), range(-9, 6))
        points = np.array(points)
        bins = np.arange(-8.0, 4.0)
        means = np.array([points[(points[:, 0] >= b) & (points[:, 0] < b + 1), 1].mean() for b in bins])
        good = bins[means <= limit_db]
        low, high = max(low, good.min()), min(high, good.max() + 1)
    return low, high


def decoded(packet, found, delay):
    drop, code = found
    receiver = s1g.Receiver(packet["ring"], grid_of(drop, delay), code / 65536, soft_bits=3)
    return receiver.decode()[1] == packet["psdu"]


def mean_evm(packets, found, delay):
    values = []
    for packet, (drop, code) in zip(packets, found):
        receiver = s1g.Receiver(packet["ring"], grid_of(drop, delay), code / 65536)
        values.append(10 * np.log10(receiver.evm(packet["psdu"], packet["mcs"], packet["seed"])))
    return np.mean(values)


def calibrate(trials, seed):
    rng = np.random.default_rng(seed)
    codes = channelizer.default_coefficients()
    low, high = isi_free_range(rng, codes, max(trials // 8, 4))
    print(f"ISI-free grid error (noise-free EVM below -33 dB with no echo and echoes at 0.5 and 1 us): "
          f"{low:+.0f} to {high:+.0f} frames, window start {6 + low:.0f} to {6 + high:.0f} samples "
          f"into the symbol")

    packets = [trial(rng, clean, codes) for clean in (True, False) for _ in range(trials)]
    result = None
    for drop_at_half, threshold in ((False, DETECT_THRESHOLD), (False, 10), (True, DETECT_THRESHOLD)):
        rule = "drop below T P / 2, frequency from the frame before the drop" if drop_at_half else \
            "drop below T P, frequency at plateau entry"
        print(f"{rule}, T = {threshold}/16:")
        found = [detect(p["ring"], 8, len(p["ring"]), threshold=threshold, drop_at_half=drop_at_half)
                 for p in packets]
        kept = [(p, f) for p, f in zip(packets, found) if f is not None]
        print(f"  detected {len(kept)} of {len(packets)}")
        for label, part in (("clean", kept[:trials]), ("noisy", kept[trials:])):
            drops = np.array([f[0] - p["t0"] for p, f in part])
            print(f"  drop - t0, {label}: min {drops.min():.2f} p1 {np.percentile(drops, 1):.2f} "
                  f"median {np.median(drops):.2f} p99 {np.percentile(drops, 99):.2f} max {drops.max():.2f} frames")
        drops = np.array([f[0] - p["t0"] for p, f in kept])
        histogram, edges = np.histogram(drops, bins=np.arange(np.floor(drops.min()), np.ceil(drops.max()) + 1))
        print("  histogram: " + ", ".join(f"[{e:.0f},{e + 1:.0f}) {n}" for e, n in zip(edges, histogram)))
        errors = np.array([f[1] / 65536 * 1e6 - p["station"].frequency_offset_hz for p, f in kept])
        print(f"  frequency error: rms {np.sqrt(np.mean(errors ** 2)):.0f} Hz, max {np.abs(errors).max():.0f} Hz")

        noisy = kept[trials:]
        centre = int(round(np.median(drops) - (low + high) / 2))
        scores = {}
        for delay in sorted({*range(centre - 2, centre + 3), SYNC_DROP_DELAY}):
            evm = mean_evm([p for p, _ in noisy], [f for _, f in noisy], delay)
            good = sum(decoded(p, f, delay) for p, f in noisy)
            inside = np.mean((drops - delay >= low) & (drops - delay < high))
            scores[delay] = (evm, good, inside)
            print(f"  D {delay}: grid error {drops.min() - delay:+.2f} to {drops.max() - delay:+.2f}, "
                  f"{100 * inside:.1f}% inside the ISI-free range, noisy mean EVM {evm:.2f} dB, "
                  f"decoded {good} of {len(noisy)}")
        if result is None:
            result = scores
    return result


def delay_holds(scores, delay=SYNC_DROP_DELAY):
    """The delay in use keeps every drop inside the ISI-free range and is as good as the best."""
    best = min(scores, key=lambda d: scores[d][0])
    evm, good, inside = scores[delay]
    return best, inside == 1.0 and good >= scores[best][1] and evm <= scores[best][0] + EVM_TOLERANCE_DB


# Lowest station level for a DETECT_FLOOR

def level_trial(rng, codes, floor, level, echo):
    """One MCS 7 packet at ADC rms 'level' and 30 dB SNR; whether the drop falls within 8 frames of t0."""
    channel = int(rng.integers(16))
    baseband = s1g.transmit(rng.integers(0, 256, 24, dtype=np.uint8).tobytes(), 7, int(rng.integers(1, 128)))
    start = int(rng.integers(4000, 4016))
    lines = start + 16 * len(baseband) + 2000
    composite = channelizer.Composite(lines, rng, station_rms=level)
    paths = [(0, 1.0)]
    if echo:
        paths.append((int(rng.integers(1, 17)), rng.uniform(0.2, 0.5) * np.exp(2j * np.pi * rng.random())))
    station = channelizer.Station(baseband, channel, start, rms=level,
                                  frequency_offset_hz=rng.uniform(-10e3, 10e3), paths=tuple(paths))
    composite.add(station)
    adc, _ = composite.adc()
    ring = channelizer.channelize(adc, codes)[:, channel]
    t0 = channelizer.frame_of_line(station.line_of(s1g.STF_SAMPLES))
    found = detect(ring, 8, len(ring), floor=floor)
    return found is not None and 0 <= found[0] - t0 < 8


def floor_study(floors, trials, seed):
    """Packets detected against the station's level, in steps of 2 sqrt(F), where P on the STF is F."""
    codes = channelizer.default_coefficients()
    ratios = (1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6, 1.8, 2.0, 2.2)
    for floor in floors:
        rng = np.random.default_rng(seed)
        counts = []
        for ratio in ratios:
            level = ratio * 2 * np.sqrt(floor)
            flat = sum(level_trial(rng, codes, floor, level, False) for _ in range(trials))
            echo = sum(level_trial(rng, codes, floor, level, True) for _ in range(trials))
            counts.append((flat, echo))
            print(f"DETECT_FLOOR {floor}, {level:5.1f} rms ({ratio:.1f} x 2 sqrt F): "
                  f"detected {flat} of {trials} flat, {echo} of {trials} with an echo", flush=True)
        for column, label in ((0, "flat"), (1, "with an echo")):
            lowest = None
            for ratio, count in zip(ratios, counts):
                lowest = None if count[column] < trials else (lowest or ratio)
            text = "none of the levels" if lowest is None else f"{lowest * 2 * np.sqrt(floor):.1f} rms"
            print(f"DETECT_FLOOR {floor}: every packet {label} detected from {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor-study", action="store_true", help="lowest detected level for DETECT_FLOOR 32 and 256")
    args = parser.parse_args()
    if args.floor_study:
        print(f"python3 model/sync.py --floor-study --trials {args.trials} --seed {args.seed}")
        floor_study((32, DETECT_FLOOR), args.trials, args.seed)
        return 0
    print(f"python3 model/sync.py --trials {args.trials} --seed {args.seed}")
    best, holds = delay_holds(calibrate(args.trials, args.seed))
    print(f"lowest noisy mean EVM at the default threshold: D {best}")
    print(f"SYNC_DROP_DELAY = {SYNC_DROP_DELAY}: {'holds' if holds else 'FAIL'}")
    return 0 if holds else 1


if __name__ == "__main__":
    sys.exit(main())
