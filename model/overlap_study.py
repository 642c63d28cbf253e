# Loss of the decoder's sliding window against a full-packet Viterbi, per rate and overlap L
import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys
import time

import numpy as np

import s1g

PSDU_BYTES = 100
CONTEXT_SOFT_VALUES = 106
TARGET_PER = 1e-2

# rate code: (MCS with the fewest steps per symbol, overlaps to try, Eb/N0 grid in dB)
RATES = {
    0: (0, [18, 24, 30, 36, 42, 48, 53], np.arange(3.00, 4.51, 0.25)),
    1: (5, [24, 30, 36, 48, 54, 60, 70], np.arange(3.75, 5.26, 0.25)),
    2: (2, [30, 36, 42, 48, 60, 72, 78], np.arange(4.00, 5.51, 0.25)),
    3: (7, [30, 37, 45, 55, 65, 75, 85], np.arange(5.00, 6.51, 0.25)),
}

# soft value step per rate, in units of the signal amplitude (the better of 0.35 and 0.5)
SOFT_STEP = {0: 0.5, 1: 0.35, 2: 0.35, 3: 0.35}


def soft_values_per_step(rate):
    keep_a, keep_b = s1g.PUNCTURE[rate]
    return (keep_a.sum() + keep_b.sum()) / len(keep_a)


def storage_limit(rate):
    """Largest L, a multiple of the puncturing period, whose soft values fit the context."""
    keep_a, keep_b = s1g.PUNCTURE[rate]
    period = len(keep_a)
    per_period = keep_a.sum() + keep_b.sum()
    return period * (CONTEXT_SOFT_VALUES // per_period)


def encode(bits):
    """BCC 133/171 of (packets, steps) bits from state 0, as (packets, steps, 2)."""
    padded = np.pad(bits, ((0, 0), (6, 0)))
    steps = bits.shape[1]

    def tap(delay):
        return padded[:, 6 - delay:6 - delay + steps]

    a = tap(0) ^ tap(2) ^ tap(3) ^ tap(5) ^ tap(6)
    b = tap(0) ^ tap(1) ^ tap(2) ^ tap(3) ^ tap(6)
    return np.stack([a, b], axis=2)


def channel_soft(coded, rate, ebn0_db, step, rng):
    """Punctured BPSK in AWGN, 3-bit soft values, zeros at punctured positions."""
    steps = coded.shape[1]
    keep_a, keep_b = s1g.PUNCTURE[rate]
    period = len(keep_a)
    mask = np.stack([np.tile(keep_a, steps // period), np.tile(keep_b, steps // period)], axis=1).astype(bool)
    code_rate = 1.0 / soft_values_per_step(rate)
    sigma = np.sqrt(1.0 / (2 * code_rate * 10 ** (ebn0_db / 10)))
    received = (2.0 * coded - 1.0) + sigma * rng.standard_normal(coded.shape)
    soft = s1g.quantize_soft(received, step).astype(np.int32)
    return soft * mask


def forward(soft, steps_per_symbol):
    """ACS over whole packets; decisions and the best state at every symbol end."""
    packets, steps, _ = soft.shape
    metric = np.full((packets, 64), -(1 << 20), dtype=np.int32)
    metric[:, 0] = 0
    decisions = np.zeros((packets, steps), dtype=np.uint64)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    pred0, pred1 = s1g.PREDECESSOR[:, 0], s1g.PREDECESSOR[:, 1]
    out0, out1 = s1g.PREDECESSOR_OUTPUT[:, 0], s1g.PREDECESSOR_OUTPUT[:, 1]
    best = {}
    for t in range(steps):
        a = soft[:, t, 0:1]
        b = soft[:, t, 1:2]
        branch = np.concatenate([-a - b, b - a, a - b, a + b], axis=1)
        cand0 = metric[:, pred0] + branch[:, out0]
        cand1 = metric[:, pred1] + branch[:, out1]
        choose = cand1 > cand0
        metric = np.where(choose, cand1, cand0)
        decisions[:, t] = (choose.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
        if (t + 1) % steps_per_symbol == 0:
            best[t + 1] = np.argmax(metric, axis=1)
    return decisions, best


def sliding_window(decisions, best, steps_per_symbol, overlap):
    """The decoder's output: per symbol, trace back from the best state and emit all but the newest L steps.

    Re-running the ACS over the kept overlap from the saved path metrics gives
    the same decisions as the continuous forward pass, so the decisions are shared.
    """
    packets, steps = decisions.shape
    bits = np.zeros((packets, steps), dtype=np.uint8)
    oldest = 0
    for end in range(steps_per_symbol, steps, steps_per_symbol):
        if end - oldest > overlap:
            bits[:, oldest:end - overlap] = s1g.traceback(decisions[:, :end], best[end], oldest, end)[:, :end - overlap - oldest]
            oldest = end - overlap
    bits[:, oldest:] = s1g.traceback(decisions, 0, oldest, steps)
    return bits


def literal_decoder(soft, steps_per_symbol, overlap):
    """Symbol by symbol with 8-bit modulo path metrics, saved metrics and saved overlap soft values."""
    steps = soft.shape[0]
    saved_metric = np.zeros(64, dtype=np.int64)
    saved_metric[1:] = -64
    saved_soft = soft[:0]
    output = []
    for first in range(0, steps, steps_per_symbol):
        window = np.concatenate([saved_soft, soft[first:first + steps_per_symbol]])
        last = first + steps_per_symbol >= steps
        metric = saved_metric.copy()
        decisions = np.zeros((len(window), 64), dtype=np.int64)
        history = []
        for t, (a, b) in enumerate(window):
            history.append(metric.copy())
            branch = np.array([-a - b, b - a, a - b, a + b])
            cand0 = (metric[s1g.PREDECESSOR[:, 0]] + branch[s1g.PREDECESSOR_OUTPUT[:, 0]]) & 255
            cand1 = (metric[s1g.PREDECESSOR[:, 1]] + branch[s1g.PREDECESSOR_OUTPUT[:, 1]]) & 255
            difference = (cand1 - cand0) & 255
            choose = (difference > 0) & (difference < 128)
            decisions[t] = choose
            metric = np.where(choose, cand1, cand0)
        relative = ((metric - metric[0] + 128) & 255) - 128
        state = 0 if last else int(np.argmax(relative))
        bits = []
        for t in range(len(window) - 1, -1, -1):
            bits.append(state >> 5)
            state = ((state & 31) << 1) | int(decisions[t, state])
        bits = bits[::-1]
        emit = len(window) if last else max(len(window) - overlap, 0)
        output += bits[:emit]
        saved_soft = window[emit:]
        if not last:
            saved_metric = history[emit] if emit < len(window) else metric
    return np.array(output, dtype=np.uint8)


def check_literal(rng):
    """The shared-decision shortcut against the symbol-by-symbol decoder with 8-bit metrics."""
    for rate, (mcs, overlaps, grid) in RATES.items():
        steps_per_symbol = s1g.MCS_TABLE[mcs][2]
        steps = s1g.symbol_count(mcs, 20) * steps_per_symbol
        bits = rng.integers(0, 2, (6, steps), dtype=np.uint8)
        bits[:, -6:] = 0
        soft = channel_soft(encode(bits), rate, grid[0] - 1.0, SOFT_STEP[rate], rng)
        decisions, best = forward(soft, steps_per_symbol)
        for overlap in (overlaps[0], overlaps[-1]):
            fast = sliding_window(decisions, best, steps_per_symbol, overlap)
            for packet in range(len(bits)):
                slow = literal_decoder(soft[packet], steps_per_symbol, overlap)
                if not np.array_equal(slow, fast[packet]):
                    raise SystemExit(f"sliding window shortcut differs from the literal decoder at rate "
                                     f"{s1g.RATE_NAMES[rate]}, L = {overlap}")


def crossing(ebn0, per, target=TARGET_PER):
    """Eb/N0 at which the PER curve crosses the target (log-linear interpolation)."""
    logs = np.log10(np.maximum(per, 1e-9))
    for i in range(len(ebn0) - 1):
        if per[i] >= target > per[i + 1]:
            fraction = (logs[i] - np.log10(target)) / (logs[i] - logs[i + 1])
            return ebn0[i] + fraction * (ebn0[i + 1] - ebn0[i])
    return np.nan


def study(packets, seed):
    rng = np.random.default_rng(seed)
    check_literal(rng)
    results = {}
    for rate, (mcs, overlaps, grid) in RATES.items():
        steps_per_symbol = s1g.MCS_TABLE[mcs][2]
        steps = s1g.symbol_count(mcs, PSDU_BYTES) * steps_per_symbol
        payload = slice(s1g.SERVICE_BITS, s1g.SERVICE_BITS + 8 * PSDU_BYTES)
        names = ["full"] + overlaps
        packet_errors = {name: np.zeros(len(grid)) for name in names}
        for index, ebn0 in enumerate(grid):
            bits = rng.integers(0, 2, (packets, steps), dtype=np.uint8)
            bits[:, -s1g.TAIL_BITS:] = 0
            soft = channel_soft(encode(bits), rate, ebn0, SOFT_STEP[rate], rng)
            decisions, best = forward(soft, steps_per_symbol)
            decoded = {"full": s1g.traceback(decisions, 0, 0, steps)}
            for overlap in overlaps:
                decoded[overlap] = sliding_window(decisions, best, steps_per_symbol, overlap)
            for name in names:
                wrong = decoded[name][:, payload] != bits[:, payload]
                packet_errors[name][index] = wrong.any(axis=1).mean()
        results[rate] = (mcs, steps_per_symbol, grid, packet_errors)
    return results


def overlap_cost(results, rate, overlap):
    grid, packet_errors = results[rate][2:4]
    full = crossing(grid, packet_errors["full"])
    nearest = int(np.argmin(np.abs(np.log10(np.maximum(packet_errors["full"], 1e-9)) - np.log10(TARGET_PER))))
    loss = crossing(grid, packet_errors[overlap]) - full
    ratio = packet_errors[overlap][nearest] / max(packet_errors["full"][nearest], 1e-9)
    return loss, ratio


def choose_overlaps(results):
    return {rate: int(storage_limit(rate)) for rate in results}


def write_report(path, results, packets, seed, runtime):
    lines = []
    lines.append("Overlap study")
    lines.append("=============")
    lines.append("")
    lines.append("The decoder keeps the newest L trellis steps of each symbol as overlap and outputs")
    lines.append("the rest after a traceback from the best state. This run measures what that costs")
    lines.append("against a full-packet Viterbi decoder (traceback from state 0 at the end) for the")
    lines.append(f"K = 7 code at each rate, with {PSDU_BYTES}-byte packets, punctured BPSK in AWGN")
    lines.append("and 3-bit soft values, saturated at 3, with a step of 0.5 of the signal amplitude")
    lines.append("at rate 1/2 and 0.35 at the punctured rates (the better of the two). Each rate")
    lines.append("uses its MCS with the fewest steps per symbol, N, since a short symbol leaves")
    lines.append("the least traceback depth beyond L. Both decoders see the same noise, so the")
    lines.append("losses compare like with like. The loss is the Eb/N0 difference at a packet")
    lines.append(f"error rate of {TARGET_PER:g}, and the ratio is that of packet error rates at the")
    lines.append("grid point nearest to it.")
    lines.append("")
    lines.append("Command::")
    lines.append("")
    lines.append(f"   python3 model/overlap_study.py --packets {packets} --seed {seed}")
    lines.append("")
    lines.append(f"It ran in {runtime:.0f} s. The symbol-by-symbol decoder with 8-bit modulo path")
    lines.append("metrics, saved metrics and saved soft values gave the same bits as the")
    lines.append("study's shortcut on every check packet.")
    lines.append("")
    header = ("Rate", "MCS", "N", "L", "Soft values", "Loss (dB)", "PER ratio")
    rows = []
    for rate, (mcs, steps_per_symbol, grid, packet_errors) in results.items():
        full = crossing(grid, packet_errors["full"])
        nearest = int(np.argmin(np.abs(np.log10(np.maximum(packet_errors["full"], 1e-9)) - np.log10(TARGET_PER))))
        rows.append((s1g.RATE_NAMES[rate], str(mcs), str(steps_per_symbol), "full",
                     "", f"at {full:.2f} dB", f"{packet_errors['full'][nearest]:.4f}"))
        for overlap in [name for name in packet_errors if name != "full"]:
            loss, ratio = overlap_cost(results, rate, overlap)
            values = soft_values_per_step(rate) * overlap
            rows.append(("", "", "", str(overlap), f"{values:.0f}", f"{loss:.2f}", f"{ratio:.2f}"))
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("The context holds 106 soft values of overlap, so L can be at most 53, 70, 78 and")
    lines.append("85 steps at rates 1/2, 2/3, 3/4 and 5/6 (multiples of the puncturing period).")
    lines.append("A longer overlap costs only decoder cycles, and at the bound the decoder's share")
    lines.append("of a slot (one data symbol at the rate's largest N with 64 ACS units, N + L + 26)")
    lines.append("stays below the demodulator's 320 cycles, so we take L at the bound for every")
    chosen = choose_overlaps(results)
    worst = max(chosen, key=lambda rate: overlap_cost(results, rate, chosen[rate])[0])
    lines.append(f"rate. The largest loss left at the bound is {overlap_cost(results, worst, chosen[worst])[0]:.2f} dB, "
                 f"at rate {s1g.RATE_NAMES[worst]}.")
    lines.append("")
    header = ("Rate", "L", "Soft values", "Loss (dB)", "PER ratio", "Largest N", "Decoder cycles")
    rows = []
    for rate, overlap in chosen.items():
        largest = max(bits for _, code, bits in s1g.MCS_TABLE.values() if code == rate)
        loss, ratio = overlap_cost(results, rate, overlap)
        rows.append((s1g.RATE_NAMES[rate], str(overlap), f"{soft_values_per_step(rate) * overlap:.0f}",
                     f"{loss:.2f}", f"{ratio:.2f}", str(largest), str(largest + overlap + 26)))
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    loss, ratio = overlap_cost(results, 3, 37)
    lines.append(f"With 32 ACS units the slot allows at most L = 37 at rate 5/6, which costs {loss:.2f} dB")
    lines.append(f"and {ratio:.1f} times the packet error rate of the full decoder.")
    lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packets", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", default=os.path.join(os.path.dirname(__file__), "..", "runs", "overlap_study.rst"))
    args = parser.parse_args()
    started = time.time()
    results = study(args.packets, args.seed)
    write_report(args.report, results, args.packets, args.seed, time.time() - started)
    print(open(args.report).read())
    chosen = choose_overlaps(results)
    print("L per rate: " + ", ".join(f"{s1g.RATE_NAMES[rate]} {overlap}" for rate, overlap in chosen.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
