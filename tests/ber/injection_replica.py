# ==============================================================================
# injection_replica.py
# Replica of the BER bench's random error injection
# ==============================================================================

# Each stream stands for one VT at a fixed ratio. Gaps come from the bench's
# xorshift source and its draw floor(ln(u) / ln(1 - p')), the flipped bits
# fill the three error-carrying bytes of every multiframe in order, and the
# BIP-2 bits take the odd and the even bit positions. Unlike the bench, every
# stream has its own source, so the draws of several VTs are not interleaved.
# --fault skip_one adds one to every gap, as an off-by-one in the draw would,
# and must fail.

import argparse
import math
import sys

import numpy as np

FULL_BITS    = 416
COMPACT_BITS = 12
V5_BITS      = 24
LIMIT_SE     = 5.0

RATIOS = {"1E-4": (1.0e-4, 6), "1.25E-3": (1.25e-3, 6), "1E-6": (1.0e-6, 12), "1.25E-5": (1.25e-5, 12)}


def mismatch_probability(ber):
    return (1.0 - (1.0 - 2.0 * ber) ** FULL_BITS) / 2.0


def compact_ratio(ber):
    return (1.0 - (1.0 - 2.0 * ber) ** (FULL_BITS / COMPACT_BITS)) / 2.0


def next_random(state):
    state ^= state << np.uint32(13)
    state ^= state >> np.uint32(17)
    state ^= state << np.uint32(5)
    return state


def window_counts(seeds, ber, window_log2, windows, fault):
    """Count of every window of every stream, streams seeded as the bench seeds its source"""
    ratio = compact_ratio(ber)
    scale = 1.0 / math.log(1.0 - ratio)
    window_bits = V5_BITS << window_log2
    total_bits = window_bits * windows
    state = (np.asarray(seeds, dtype=np.uint64) * 0x9E3779B9 + 0xBB67AE85).astype(np.uint32)
    streams = len(seeds)

    # Error positions, stream by stream
    position = np.full(streams, -1, dtype=np.int64)
    found = []
    while True:
        state = next_random(state)
        uniform = (state.astype(np.float64) + 1.0) / 4294967296.0
        gap = np.floor(np.log(uniform) * scale).astype(np.int64)
        if fault == "skip_one":
            gap += 1
        position = position + 1 + gap
        live = position < total_bits
        if not live.any():
            break
        found.append((np.nonzero(live)[0], position[live]))
    stream = np.concatenate([item[0] for item in found])
    bit = np.concatenate([item[1] for item in found])

    # BIP-2 mismatches: an odd number of flips under one BIP-2 bit of one V5
    v5 = bit // V5_BITS
    half = (bit % 8) % 2
    key = (stream * (total_bits // V5_BITS) + v5) * 2 + half
    keys, flips = np.unique(key, return_counts=True)
    odd = keys[flips % 2 == 1]
    window = (odd // 2) // (1 << window_log2)
    return np.bincount(window, minlength=streams * windows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio", choices=sorted(RATIOS), required=True)
    parser.add_argument("--streams", type=int, default=2000)
    parser.add_argument("--windows", type=int, default=100, help="consecutive windows a stream")
    parser.add_argument("--batches", type=int, default=1)
    parser.add_argument("--fault", choices=("none", "skip_one"), default="none")
    args = parser.parse_args()

    ber, window_log2 = RATIOS[args.ratio]
    total = 0
    squares = 0
    count = 0
    for batch in range(args.batches):
        seeds = range(1 + batch * args.streams, 1 + (batch + 1) * args.streams)
        counts = window_counts(seeds, ber, window_log2, args.windows, args.fault)
        total += int(counts.sum())
        squares += int((counts.astype(np.int64) ** 2).sum())
        count += counts.size

    q = mismatch_probability(ber)
    trials = 2 << window_log2
    expected = trials * q
    variance = trials * q * (1.0 - q)
    mean = total / count
    error = math.sqrt(variance / count)
    score = (mean - expected) / error
    spread = (squares / count - mean * mean) / variance
    print(f"Replica at {args.ratio}, window 2^{window_log2}, fault {args.fault}: {count} windows "
          f"({args.batches} x {args.streams} streams x {args.windows}), mean {mean:.4f}, "
          f"expected {expected:.4f}, SE {error:.4f}, z {score:+.2f}, variance ratio {spread:.4f}")
    if abs(score) > LIMIT_SE:
        print(f"FAIL replica mean {score:+.2f} standard errors from 2 x 2^k x q, limit {LIMIT_SE}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
