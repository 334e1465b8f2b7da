# ==============================================================================
# window_means.py
# Pooled window means of the BER random run over seeds
# ==============================================================================

# The expectation is taken from the stimulus rules of the random run: each
# error-carrying bit flips independently at the compact ratio p', and a BIP-2
# bit mismatches when an odd number of its 12 bits flipped. A V5 whose bytes
# straddle a change of ratio at a window end is given the ratio of each byte,
# averaged over the four pointers. The run fails on a missing log, figure or
# final line, an unread figure line, a failed seed, a window count other than
# the schedule's, a bench expectation other than 2 x 2^k x q, or a pooled mean
# more than five standard errors from the expectation.

import argparse
import math
import re
import sys
from pathlib import Path

# Random run schedule, as in the bench
VTS           = 336
GROUPS        = 8
MODEL_START   = 8
RUN_LENGTH    = 16386
FULL_BITS     = 416
COMPACT_BITS  = 12
SF_HIGH       = 1.25e-3
SF_LOW        = 1.0e-4
SD_HIGH       = 1.25e-5
SD_LOW        = 1.0e-6
POINTERS      = (78, 79, 0, 1)
SLOT          = {78: 0, 79: 1, 0: 2, 1: 3}
LIMIT_SE      = 5.0

# Classes: (defect, ratio label, window log2, ratio)
CLASSES = (
    ("SF", "1E-4",    6,  SF_LOW),
    ("SF", "1.25E-3", 6,  SF_HIGH),
    ("SD", "1E-6",    12, SD_LOW),
    ("SD", "1.25E-5", 12, SD_HIGH),
)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Expectation
# ------------------------------------------------------------------------------

def mismatch_probability(ber):
    return (1.0 - (1.0 - 2.0 * ber) ** FULL_BITS) / 2.0


def compact_ratio(ber):
    return (1.0 - (1.0 - 2.0 * ber) ** (FULL_BITS / COMPACT_BITS)) / 2.0


def ber_at(group, multiframe):
    if multiframe < MODEL_START:
        return 0.0
    if group == 0:
        return SF_HIGH if multiframe >= 64 and ((multiframe - 64) // 512) % 2 == 0 else SF_LOW
    if group == 1:
        return SF_HIGH if multiframe >= 96 and ((multiframe - 96) // 512) % 2 == 0 else SF_LOW
    if group == 2:
        return SD_HIGH if multiframe < 8192 else SD_LOW
    if group == 3:
        return SD_HIGH if 2048 <= multiframe < 10240 else SD_LOW
    return (SD_HIGH, SD_LOW, SF_LOW, 0.0)[group - 4]


def v5_probability(group, multiframe, pointer):
    """Mismatch probability of one BIP-2 bit at the V5 of a multiframe

    The payload bytes of a multiframe come in the order 78, 79, 0, 1, and the
    V5 covers the three bytes before it, each at the ratio of its own
    multiframe, four bits of each under one BIP-2 bit."""
    clean = 1.0
    position = 4 * multiframe + SLOT[pointer]
    for back in (1, 2, 3):
        ratio = compact_ratio(ber_at(group, (position - back) // 4))
        clean *= (1.0 - 2.0 * ratio) ** (COMPACT_BITS // 3)
    return (1.0 - clean) / 2.0


def expected_windows():
    """Windows, mean count and binomial variance a seed, per class"""
    totals = {}
    for defect, label, window_log2, ratio in CLASSES:
        size = 1 << window_log2
        windows = 0
        mean_sum = 0.0
        variance_sum = 0.0
        for group in range(GROUPS):
            vts = VTS // GROUPS
            for end in range(size, RUN_LENGTH + 1, size):
                rate = ber_at(group, end - 1)
                if rate != ratio or end - size < MODEL_START or ber_at(group, end - size) != rate:
                    continue
                mean = 0.0
                variance = 0.0
                for pointer in POINTERS:
                    for multiframe in range(end - size + 1, end + 1):
                        probability = v5_probability(group, multiframe, pointer)
                        mean += 2.0 * probability / len(POINTERS)
                        variance += 2.0 * probability * (1.0 - probability) / len(POINTERS)
                windows += vts
                mean_sum += vts * mean
                variance_sum += vts * variance
        totals[(defect, label)] = (windows, mean_sum, variance_sum)
    return totals


# ------------------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------------------

MEAN_LINE = re.compile(r"FIGURE ber_window_mean (SF|SD) window 2\^(\d+) at\s+(\S+): "
                       r"(\d+) windows, mean (-?[\d.]+), expected ([\d.]+)$")
SUMS_LINE = re.compile(r"FIGURE ber_window_sums (SF|SD) window 2\^(\d+) at\s+(\S+): "
                       r"(\d+) windows, sum (\d+), sum of squares (\d+)$")


def read_log(path, seed):
    """Final line and per-class (windows, sum, squares, bench mean, bench expected)"""
    if not path.is_file():
        fail(f"seed {seed}: no log {path}")
    lines = path.read_text(errors="replace").splitlines()
    headers = [re.match(rf"BER test: random, seed {seed}, fault '(.*)'$", line) for line in lines]
    headers = [match for match in headers if match]
    if len(headers) != 1:
        fail(f"seed {seed}: {path} is not the random run of this seed")
    finals = [line for line in lines if re.match(r"BER (PASS|FAIL)", line)]
    if not finals:
        fail(f"seed {seed}: no final BER PASS or BER FAIL in {path}")

    means = {}
    sums = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE ber_window_mean") and not line.startswith("FIGURE ber_window_sums"):
            continue
        match = MEAN_LINE.match(line) or SUMS_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not read: {line}")
        key = (match.group(1), match.group(3))
        target = means if line.startswith("FIGURE ber_window_mean") else sums
        if key in target:
            fail(f"{path}:{number}: second figure for {key[0]} at {key[1]}")
        target[key] = (int(match.group(2)), int(match.group(4)), match.group(5), match.group(6))

    classes = {}
    for defect, label, window_log2, ratio in CLASSES:
        key = (defect, label)
        if key not in means or key not in sums:
            fail(f"seed {seed}: no window figures for {defect} at {label} in {path}")
        mean_log2, windows, bench_mean, bench_expected = means[key]
        sums_log2, sum_windows, total, squares = sums[key]
        if mean_log2 != window_log2 or sums_log2 != window_log2 or windows != sum_windows:
            fail(f"seed {seed}: {defect} at {label}: window figures disagree")
        total = int(total)
        squares = int(squares)
        if abs(total / windows - float(bench_mean)) > 0.0051:
            fail(f"seed {seed}: {defect} at {label}: sum {total} over {windows} windows "
                 f"is not the mean {bench_mean}")
        classes[key] = (windows, total, squares, float(bench_expected))
    return finals[-1], headers[0].group(1), classes


# ------------------------------------------------------------------------------
# Pooled figures
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of random_SEED.log files")
    parser.add_argument("seeds", nargs="+", type=int)
    args = parser.parse_args()
    if len(set(args.seeds)) != len(args.seeds):
        fail("a seed is listed twice")

    expected = expected_windows()
    pooled = {key: [0, 0, 0] for key in expected}
    per_seed = {key: [] for key in expected}
    failed = []
    faults = set()
    for seed in args.seeds:
        final, fault, classes = read_log(Path(args.logs) / f"random_{seed}.log", seed)
        if final != "BER PASS":
            failed.append((seed, final))
        if fault:
            faults.add(fault)
        for defect, label, window_log2, ratio in CLASSES:
            key = (defect, label)
            windows, total, squares, bench_expected = classes[key]
            seed_windows, seed_mean, seed_variance = expected[key]
            if windows != seed_windows:
                fail(f"seed {seed}: {defect} at {label}: {windows} windows, schedule gives {seed_windows}")
            plain = 2.0 * (1 << window_log2) * mismatch_probability(ratio)
            if abs(bench_expected - plain) > 0.0051:
                fail(f"seed {seed}: {defect} at {label}: bench expects {bench_expected:.2f}, "
                     f"2 x 2^{window_log2} x q is {plain:.2f}")
            pooled[key][0] += windows
            pooled[key][1] += total
            pooled[key][2] += squares
            per_seed[key].append((total - seed_mean) / math.sqrt(seed_variance))

    print(f"Seeds: {len(args.seeds)} ({min(args.seeds)} to {max(args.seeds)})"
          + (f", bench fault {', '.join(sorted(faults))}" if faults else ""))
    header = ("Window and ratio", "Windows", "Mean", "2 x 2^k x q", "Exact", "SE", "z",
              "Variance ratio", "Seeds beyond 2 SE")
    rows = []
    worst = 0.0
    for defect, label, window_log2, ratio in CLASSES:
        key = (defect, label)
        windows, total, squares = pooled[key]
        seed_windows, seed_mean, seed_variance = expected[key]
        seeds = len(args.seeds)
        exact = seed_mean / seed_windows
        plain = 2.0 * (1 << window_log2) * mismatch_probability(ratio)
        mean = total / windows
        error = math.sqrt(seeds * seed_variance) / windows
        score = (mean - exact) / error
        spread = (squares / windows - mean * mean) / (seed_variance / seed_windows)
        beyond = sum(1 for value in per_seed[key] if abs(value) > 2.0)
        worst = max(worst, abs(score))
        rows.append((f"{defect} 2^{window_log2} at {label}", str(windows), f"{mean:.4f}",
                     f"{plain:.4f}", f"{exact:.4f}", f"{error:.4f}", f"{score:+.2f}",
                     f"{spread:.3f}", f"{beyond} of {seeds}"))
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    problems = [f"seed {seed}: {final}" for seed, final in failed]
    if worst > LIMIT_SE:
        problems.append(f"a pooled mean lies {worst:.2f} standard errors from its expectation, "
                        f"limit {LIMIT_SE}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print(f"PASS {len(args.seeds)} seeds, every pooled mean within {LIMIT_SE} standard errors")


if __name__ == "__main__":
    main()
