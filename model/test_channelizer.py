#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_channelizer.py : passband, stopband, sub-band and headroom tests
# ---------------------------------------------------------------------------
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channelizer as ch  # noqa: E402

A_COUNT = 4800
B_COUNT = 6400
SKIP = 20
AMPLITUDE = 150
GAIN_DB = 20.0 * np.log10(4.0 * AMPLITUDE / 2048.0)

# limits from the specification, in dB relative to the passband level
PASS_TOLERANCE = 1.0
EDGE_LOW = -1.5
A_STOP = -38.0
B_STOP = -50.0
A_STOP_DISTANCE = 24.0
B_STOP_DISTANCE = 10.0
R2_FLAT_KHZ = 15.9
N_FLAT_KHZ = 5.16
FLAT_LOW = -1.0
FLAT_HIGH = 0.5
R2_ADJACENT = -40.0
N_ADJACENT = -10.0

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL " + text)


def tones(freqs, rate, count):
    total = np.zeros((count, 2))
    for i, f in enumerate(freqs):
        t = np.array(ch.tone(count, f, rate, AMPLITUDE, phase=0.7 * i), dtype=float)
        total += t
    return [tuple(int(v) for v in row) for row in total]


def levels(out, slots):
    return {(s, k): ch.level_db(out, s, k, SKIP) - GAIN_DB
            for s in slots for k in range(4)}


# ---------------------------------------------------------------------------
# Passband: a tone at the centre of every sub-band
# ---------------------------------------------------------------------------
for k in range(4):
    freqs = [ch.r2_centre_khz(c, k) for c in range(10)]
    out = ch.chan_a_run(tones(freqs, ch.A_RATE_KHZ, A_COUNT))
    lv = levels(out, range(10))
    for c in range(10):
        check(abs(lv[(c, k)]) <= PASS_TOLERANCE,
              f"R2 passband slot {c} sub-band {k}: {lv[(c, k)]:+.2f} dB")
    print(f"R2 passband sub-band {k}: " + " ".join(f"{lv[(c, k)]:+.2f}" for c in range(10)))

for k in range(4):
    freqs = [ch.n_centre_khz(n, k) for n in range(6)]
    out = ch.chan_b_run(tones(freqs, ch.B_RATE_KHZ, B_COUNT))
    lv = levels(out, range(10, 16))
    for n in range(6):
        check(abs(lv[(10 + n, k)]) <= PASS_TOLERANCE,
              f"N passband slot {10 + n} sub-band {k}: {lv[(10 + n, k)]:+.2f} dB")
    print(f"N passband sub-band {k}: " + " ".join(f"{lv[(10 + n, k)]:+.2f}" for n in range(6)))

# ---------------------------------------------------------------------------
# Stopband: every sub-band whose centre is far enough from the tone
# ---------------------------------------------------------------------------
def stop_case(run, rate, count, freq, centres, distance, limit, name):
    out = run(tones([freq], rate, count))
    worst = -200.0
    for (slot, k), centre in centres.items():
        if abs(freq - centre) < distance:
            continue
        level = ch.level_db(out, slot, k, SKIP) - GAIN_DB
        worst = max(worst, level)
        check(level <= limit, f"{name} tone {freq:+.3f} kHz in slot {slot} "
              f"sub-band {k}: {level:+.1f} dB")
    return worst


a_centres = {(c, k): ch.r2_centre_khz(c, k) for c in range(10) for k in range(4)}
b_centres = {(10 + n, k): ch.n_centre_khz(n, k) for n in range(6) for k in range(4)}

worst = -200.0
for f in (-330.0, -272.0, -180.0, -95.0, -41.0, 0.0, 37.5, 100.0, 215.0, 268.0, 400.0, 900.0):
    worst = max(worst, stop_case(ch.chan_a_run, ch.A_RATE_KHZ, A_COUNT, f, a_centres,
                                 A_STOP_DISTANCE, A_STOP, "R2 stopband"))
print(f"R2 stopband worst {worst:+.1f} dB")

worst = -200.0
for f in (-50.0, -31.25, -17.0, -6.25, 0.0, 7.8, 19.0, 31.25, 48.0, 80.0, 150.0, 600.0):
    worst = max(worst, stop_case(ch.chan_b_run, ch.B_RATE_KHZ, B_COUNT, f, b_centres,
                                 B_STOP_DISTANCE, B_STOP, "N stopband"))
print(f"N stopband worst {worst:+.1f} dB")

# ---------------------------------------------------------------------------
# Sub-band edges: both neighbours keep the tone
# ---------------------------------------------------------------------------
for edge in (-30.0, -15.0, 0.0, 15.0, 30.0):
    freqs = [ch.r2_centre_khz(c) + edge for c in range(0, 10, 3)]
    out = ch.chan_a_run(tones(freqs, ch.A_RATE_KHZ, A_COUNT))
    for c in range(0, 10, 3):
        for k in range(4):
            offset = edge - (k - 1.5) * 15.0
            if abs(offset) > 7.5 + 1e-9:
                continue
            level = ch.level_db(out, c, k, SKIP) - GAIN_DB
            check(EDGE_LOW <= level <= PASS_TOLERANCE,
                  f"R2 edge {edge:+.1f} kHz slot {c} sub-band {k}: {level:+.2f} dB")
            print(f"R2 edge {edge:+5.1f} kHz slot {c} sub-band {k}: {level:+.2f} dB")

for edge in (-6.25, -3.125, 0.0, 3.125, 6.25):
    freqs = [ch.n_centre_khz(n) + edge for n in (0, 3, 5)]
    out = ch.chan_b_run(tones(freqs, ch.B_RATE_KHZ, B_COUNT))
    for n in (0, 3, 5):
        for k in range(4):
            offset = edge - (k - 1.5) * 3.125
            if abs(offset) > 1.5625 + 1e-9:
                continue
            level = ch.level_db(out, 10 + n, k, SKIP) - GAIN_DB
            check(EDGE_LOW <= level <= PASS_TOLERANCE,
                  f"N edge {edge:+.3f} kHz slot {10 + n} sub-band {k}: {level:+.2f} dB")
            print(f"N edge {edge:+6.3f} kHz slot {10 + n} sub-band {k}: {level:+.2f} dB")

# ---------------------------------------------------------------------------
# Sub-band rule: flat over the signal of a meter half a spacing away
# ---------------------------------------------------------------------------
# Channels three apart share a run, so that no other tone reaches a
# transition band.
def flatness(run, rate, count, channels, centre, first_slot, half_width, points):
    lowest = {}
    highest = {}
    for k in range(4):
        for delta in np.linspace(-half_width, half_width, points):
            for start in range(3):
                group = range(start, channels, 3)
                out = run(tones([centre(c, k) + delta for c in group], rate, count))
                for c in group:
                    level = ch.level_db(out, first_slot + c, k, SKIP) - GAIN_DB
                    lowest[k] = min(lowest.get(k, 99.0), level)
                    highest[k] = max(highest.get(k, -99.0), level)
                    check(FLAT_LOW <= level <= FLAT_HIGH,
                          f"flatness slot {first_slot + c} sub-band {k} at {delta:+.2f} kHz: "
                          f"{level:+.2f} dB")
    return lowest, highest


low, high = flatness(ch.chan_a_run, ch.A_RATE_KHZ, A_COUNT, 10, ch.r2_centre_khz, 0,
                     R2_FLAT_KHZ, 13)
print(f"R2 sub-bands over +-{R2_FLAT_KHZ} kHz: "
      + " ".join(f"{k}: {low[k]:+.2f} to {high[k]:+.2f}" for k in range(4)) + " dB")
low, high = flatness(ch.chan_b_run, ch.B_RATE_KHZ, B_COUNT, 6, ch.n_centre_khz, 10,
                     N_FLAT_KHZ, 9)
print(f"N sub-bands over +-{N_FLAT_KHZ} kHz: "
      + " ".join(f"{k}: {low[k]:+.2f} to {high[k]:+.2f}" for k in range(4)) + " dB")

# ---------------------------------------------------------------------------
# Adjacent channel: a tone at its centre in the outer sub-bands
# ---------------------------------------------------------------------------
def adjacent(run, rate, count, channels, centre, first_slot, limit, name):
    levels = []
    for step, k in ((1, 3), (-1, 0)):
        for c in range(channels):
            if not 0 <= c + step < channels:
                continue
            out = run(tones([centre(c + step)], rate, count))
            level = ch.level_db(out, first_slot + c, k, SKIP) - GAIN_DB
            levels.append(level)
            check(level <= limit, f"{name} adjacent channel in slot {first_slot + c} "
                  f"sub-band {k}: {level:+.1f} dB")
    print(f"{name} adjacent channel centre in the outer sub-band: "
          f"{min(levels):+.1f} to {max(levels):+.1f} dB")


adjacent(ch.chan_a_run, ch.A_RATE_KHZ, A_COUNT, 10, ch.r2_centre_khz, 0, R2_ADJACENT, "R2")
adjacent(ch.chan_b_run, ch.B_RATE_KHZ, B_COUNT, 6, ch.n_centre_khz, 10, N_ADJACENT, "N")

# ---------------------------------------------------------------------------
# Headroom: full-scale tones saturate no 16-bit intermediate value
# ---------------------------------------------------------------------------
ch.PEAKS.clear()
for f in np.linspace(-330.0, 270.0, 25):
    for amplitude in (2047.0, 2047.0 * np.sqrt(2.0)):
        ch.chan_a_run(ch.tone(1600, f, ch.A_RATE_KHZ, amplitude))
for f in np.linspace(-45.0, 45.0, 25):
    for amplitude in (2047.0, 2047.0 * np.sqrt(2.0)):
        ch.chan_b_run(ch.tone(2048, f, ch.B_RATE_KHZ, amplitude))
for name, peak in sorted(ch.PEAKS.items()):
    check(peak < 32767, f"headroom {name}: {peak}")
print("largest intermediate values: " + ", ".join(f"{k} {v}" for k, v in sorted(ch.PEAKS.items())))

# ---------------------------------------------------------------------------
# Order, indices and partitions
# ---------------------------------------------------------------------------
out_a = ch.chan_a_run(tones([10.0], ch.A_RATE_KHZ, 96 * 8))
expected = [(c, k, m // 3) for m in range(48) for c in range(10) if c % 3 == m % 3
            for k in (2, 1, 3, 0)]
check([(s[0], s[1], s[4]) for s in out_a] == expected, "R2 production order")
for c in range(10):
    indices = [s[4] for s in out_a if s[0] == c and s[1] == 0]
    check(indices == list(range(16)), f"R2 slot {c} indices {indices}")
    for k in range(1, 4):
        check([s[4] for s in out_a if s[0] == c and s[1] == k] == indices,
              f"R2 slot {c} sub-band {k} indices differ")
out_b = ch.chan_b_run(tones([10.0], ch.B_RATE_KHZ, 64 * 8))
for n in range(6):
    indices = [s[4] for s in out_b if s[0] == 10 + n and s[1] == 0]
    check(indices == list(range(8)), f"N slot {10 + n} indices {indices}")

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all channelizer model checks passed")
