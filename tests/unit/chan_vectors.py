#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chan_vectors.py : stimulus and expected slot samples for chan_tb
# ---------------------------------------------------------------------------
"""Writes the memory images that tests/unit/chan_tb.sv reads:

    python3 tests/unit/chan_vectors.py OUTPUT_DIR [SEED]
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channelizer as ch  # noqa: E402

A_SAMPLES = 2400
B_SAMPLES = 2560


def stimulus(count, rate, centres, spread, rng):
    """Tones up to spread kHz from the centres, noise and a loud stretch that
    saturates."""
    total = np.zeros((count, 2))
    for freq in centres:
        amplitude = rng.uniform(20.0, 400.0)
        offset = rng.uniform(-spread, spread)
        total += np.array(ch.tone(count, freq + offset, rate, amplitude,
                                  rng.uniform(0.0, 6.28)), dtype=float)
    total += rng.normal(0.0, 30.0, size=(count, 2))
    loud = slice(count // 2, count // 2 + count // 8)
    total[loud] *= 6.0
    data = np.clip(np.round(total), -2048, 2047).astype(int)
    return [tuple(row) for row in data.tolist()]


def write_input(path, samples):
    with open(path, "w") as handle:
        for i, q in samples:
            handle.write(f"{(q & 0xFFF):03x}{(i & 0xFFF):03x}\n")


def write_expected(path, samples):
    with open(path, "w") as handle:
        for slot, part, i, q, index in samples:
            handle.write(f"{slot:x}{part:x}{(i & 0xFFF):03x}{(q & 0xFFF):03x}{index:04x}\n")


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(out, exist_ok=True)
    # R2 tones reach the edge of the flat passband of their sub-band
    a_in = stimulus(A_SAMPLES, ch.A_RATE_KHZ,
                    [ch.r2_centre_khz(c, k) for c in range(10) for k in (0, 3)], 16.0, rng)
    b_in = stimulus(B_SAMPLES, ch.B_RATE_KHZ,
                    [ch.n_centre_khz(n, k) for n in range(6) for k in (1, 2)], 9.0, rng)
    a_out = ch.chan_a_run(a_in)
    b_out = ch.chan_b_run(b_in)
    write_input(os.path.join(out, "a_in.mem"), a_in)
    write_input(os.path.join(out, "b_in.mem"), b_in)
    write_expected(os.path.join(out, "a_exp.mem"), a_out)
    write_expected(os.path.join(out, "b_exp.mem"), b_out)
    with open(os.path.join(out, "counts.mem"), "w") as handle:
        for value in (len(a_in), len(b_in), len(a_out), len(b_out)):
            handle.write(f"{value:08x}\n")
    saturated = sum(1 for s in a_out + b_out if abs(s[2]) >= 2047 or abs(s[3]) >= 2047)
    print(f"{len(a_in)} + {len(b_in)} input samples, {len(a_out)} + {len(b_out)} "
          f"slot samples, {saturated} at full scale")
    return 0


if __name__ == "__main__":
    sys.exit(main())
