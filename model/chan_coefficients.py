#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chan_coefficients.py : channelizer filter design and constant tables
# ---------------------------------------------------------------------------
"""Designs the four channelizer prototypes, quantizes them and writes the
constant tables used by the RTL (rtl/top/chan_a_coef_pkg.sv and
rtl/top/chan_b_coef_pkg.sv) and by the model (model/chan_coef_tables.py).  Run from the repository root:

    python3 model/chan_coefficients.py
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ---------------------------------------------------------------------------
# Prototype specifications
# ---------------------------------------------------------------------------
# name: taps, sample rate (kHz), passband edge, stopband edge, stopband weight
PROTOTYPES = {
    "a1": (96, 1920.0, 39.0, 81.5, 10.0),
    "a2": (24, 120.0, 16.0, 24.0, 5.0),
    "b1": (48, 1280.0, 41.0, 114.0, 10.0),
    "b2": (84, 160.0, 5.0, 10.0, 10.0),
}

COEF_BITS = 16
TRIG_ONE = 1 << 14
A_TRIG_POINTS = 32
B_TRIG_POINTS = 512
ACC_BITS = 36


def design(taps, rate, passband, stopband, weight, iterations=60):
    """Linear-phase lowpass by iteratively reweighted least squares."""
    grid_pass = np.linspace(0.0, passband, 300)
    grid_stop = np.linspace(stopband, rate / 2.0, 2000)
    freq = np.concatenate([grid_pass, grid_stop]) / rate
    want = np.concatenate([np.ones_like(grid_pass), np.zeros_like(grid_stop)])
    band_weight = np.concatenate([np.ones_like(grid_pass),
                                  weight * np.ones_like(grid_stop)])
    centre = np.arange(taps) - (taps - 1) / 2.0
    basis = np.cos(2.0 * np.pi * np.outer(freq, centre))
    lawson = np.ones_like(freq)
    for _ in range(iterations):
        root = np.sqrt(lawson * band_weight)
        taps_float, *_ = np.linalg.lstsq(basis * root[:, None], want * root,
                                         rcond=None)
        error = band_weight * np.abs(basis @ taps_float - want)
        lawson = lawson * error
        lawson = lawson / lawson.sum()
    return taps_float / taps_float.sum()


def figures(values, rate, passband, stopband):
    """Passband ripple and stopband attenuation of quantized taps, in dB
    relative to the DC gain."""
    taps = np.array(values, dtype=float) / sum(values)
    centre = np.arange(len(taps)) - (len(taps) - 1) / 2.0

    def gain(freqs):
        return np.abs(np.cos(2.0 * np.pi * np.outer(freqs, centre) / rate) @ taps)

    passing = 20.0 * np.log10(gain(np.linspace(0.0, passband, 2000)))
    stopping = 20.0 * np.log10(gain(np.linspace(stopband, rate / 2.0, 20000)).max())
    return passing.min(), passing.max(), -stopping


def quantize(taps_float):
    """Largest power-of-two scale that keeps every tap within 16 bits."""
    peak = np.abs(taps_float).max()
    exponent = int(np.floor(np.log2(32767.0 / peak)))
    half = (len(taps_float) + 1) // 2
    first = [int(np.round(v * (1 << exponent))) for v in taps_float[:half]]
    mirror = first[: len(taps_float) // 2][::-1]
    return first + mirror, exponent


def cosine_table(points):
    """Q14 cosine built from its first quarter so that symmetry is exact."""
    quarter = points // 4
    base = [int(np.round(np.cos(2.0 * np.pi * i / points) * TRIG_ONE))
            for i in range(quarter + 1)]
    table = []
    for i in range(points):
        q, r = divmod(i, quarter)
        if q == 0:
            table.append(base[r])
        elif q == 1:
            table.append(-base[quarter - r])
        elif q == 2:
            table.append(-base[r])
        else:
            table.append(base[quarter - r])
    return table, base


def build():
    tables = {}
    for name, (taps, rate, passband, stopband, weight) in PROTOTYPES.items():
        values, exponent = quantize(design(taps, rate, passband, stopband, weight))
        tables[name] = (values, exponent)
    cos_a, quarter_a = cosine_table(A_TRIG_POINTS)
    cos_b, quarter_b = cosine_table(B_TRIG_POINTS)
    exp_a1 = tables["a1"][1]
    exp_a2 = tables["a2"][1]
    exp_b1 = tables["b1"][1]
    exp_b2 = tables["b2"][1]
    shifts = {
        # chan_a: v = 128 x, u = 8 band, y = 8 sub-band, z = 4 sub-band
        "A_SHIFT_V": exp_a1 - 7,
        "A_SHIFT_U": 14 + 7 - 3,
        "A_SHIFT_Y": exp_a2 + 3 - 3,
        "A_SHIFT_Z": 14 + 3 - 2,
        # chan_b: w = 8 band, y = 8 sub-band, z = 4 sub-band
        "B_SHIFT_W": exp_b1 - 3,
        "B_SHIFT_Y": exp_b2 + 3 - 3,
        "B_SHIFT_Z": 14 + 3 - 2,
    }
    return tables, cos_a, quarter_a, cos_b, quarter_b, shifts


def check_accumulator(tables, cos_a, cos_b):
    """Worst-case sums of |coefficient| x 32768 must fit the accumulator."""
    limit = 1 << (ACC_BITS - 1)
    data = 32768

    def coef(h, t):
        return (h * t + (1 << 13)) >> 14

    a1 = tables["a1"][0]
    worst = max(sum(abs(a1[p + 32 * r]) for r in range(3)) for p in range(32)) * 2047
    for k in range(6):
        total = sum(abs(cos_a[(k * p) % 32]) + abs(cos_a[(k * p - 8) % 32])
                    for p in range(32))
        worst = max(worst, total * data)
    for r in (1, 3):
        total = 0
        for n, h in enumerate(tables["a2"][0]):
            total += abs(coef(h, cos_a[(2 * r * n) % 32]))
            total += abs(coef(h, cos_a[(2 * r * n - 8) % 32]))
        worst = max(worst, total * data)
    worst = max(worst, sum(abs(h) for h in tables["b1"][0]) * 2047)
    for pair in range(12):
        step = 5 * (2 * pair + 1)
        total = 0
        for n, h in enumerate(tables["b2"][0]):
            total += abs(coef(h, cos_b[(step * n) % 512]))
            total += abs(coef(h, cos_b[(step * n - 128) % 512]))
        worst = max(worst, total * data)
    assert worst < limit, (worst, limit)
    return worst


def rotated_a2(tables, cos_a):
    """chan_a stage-2 coefficients by tap and cosine index, as the pairs use them."""
    entries = {}
    for r in (1, 3):
        for n, h in enumerate(tables["a2"][0]):
            for phase in ((2 * r * n) % 32, (2 * r * n - 8) % 32):
                entries[(n, phase)] = (h * cos_a[phase] + (1 << 13)) >> 14
    return entries


def write_sv(path, unit, tables, quarter, shifts, rotated=None):
    name = f"{unit}_coef_pkg"
    lines = [
        "// Generated by model/chan_coefficients.py; do not edit.",
        "// ---------------------------------------------------------------------------",
        f"// {name}.sv : {unit} coefficient and cosine tables",
        "// ---------------------------------------------------------------------------",
        f"package {name};",
        "",
    ]

    def table(label, values):
        bits = max(1, int(np.ceil(np.log2(len(values)))))
        lines.append(f"  function automatic logic signed [15:0] {label} (input logic [{bits - 1}:0] index);")
        lines.append("    case (index)")
        for i, v in enumerate(values):
            key = f"{bits}'d{i}:"
            text = f"-16'sd{-v}" if v < 0 else f"16'sd{v}"
            lines.append(f"      {key.ljust(9)} {label} = {text};")
        if len(values) < (1 << bits):
            lines.append(f"      {'default:'.ljust(9)} {label} = 16'sd0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    letter = unit[-1].upper()
    lines.append("  // prototype halves, taps n and L-1-n are equal")
    stages = ("1",) if rotated else ("1", "2")
    for stage in stages:
        values = tables[unit[-1] + stage][0]
        table(f"tap_{letter.lower()}{stage}", values[: (len(values) + 1) // 2])
    if rotated:
        label = f"tap_{letter.lower()}2_rotated"
        lines.append("  // stage-2 taps times the cosine, by tap and cosine index")
        lines.append(f"  function automatic logic signed [15:0] {label} "
                     "(input logic [5:0] tap, input logic [4:0] phase);")
        lines.append("    case ({tap, phase})")
        for (n, phase), v in sorted(rotated.items()):
            key = f"11'd{(n << 5) | phase}:"
            text = f"-16'sd{-v}" if v < 0 else f"16'sd{v}"
            lines.append(f"      {key.ljust(9)} {label} = {text};")
        lines.append(f"      {'default:'.ljust(9)} {label} = 16'sd0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("  // cosine quarter wave, Q14")
    table(f"cos_{letter.lower()}", quarter)
    lines.append("  // rounding shifts")
    mine = {k: v for k, v in shifts.items() if k.startswith(letter + "_")}
    width = max(len(k) for k in mine)
    for key, value in mine.items():
        lines.append(f"  localparam int {key.ljust(width)} = {value};")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_py(path, tables, cos_a, cos_b, shifts):
    lines = [
        "# Generated by model/chan_coefficients.py; do not edit.",
        "# ---------------------------------------------------------------------------",
        "# chan_coef_tables.py : channelizer coefficient and cosine tables",
        "# ---------------------------------------------------------------------------",
        "",
    ]
    for name in ("a1", "a2", "b1", "b2"):
        values, exponent = tables[name]
        lines.append(f"H_{name.upper()} = {values!r}")
        lines.append(f"E_{name.upper()} = {exponent}")
    lines.append(f"COS_A = {cos_a!r}")
    lines.append(f"COS_B = {cos_b!r}")
    for key, value in shifts.items():
        lines.append(f"{key} = {value}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    tables, cos_a, quarter_a, cos_b, quarter_b, shifts = build()
    worst = check_accumulator(tables, cos_a, cos_b)
    write_sv(os.path.join(ROOT, "rtl", "top", "chan_a_coef_pkg.sv"),
             "chan_a", tables, quarter_a, shifts, rotated_a2(tables, cos_a))
    write_sv(os.path.join(ROOT, "rtl", "top", "chan_b_coef_pkg.sv"),
             "chan_b", tables, quarter_b, shifts)
    write_py(os.path.join(ROOT, "model", "chan_coef_tables.py"),
             tables, cos_a, cos_b, shifts)
    for name, (values, exponent) in tables.items():
        taps, rate, passband, stopband, _ = PROTOTYPES[name]
        low, high, stop = figures(values, rate, passband, stopband)
        print(f"{name}: {len(values)} taps, scale 2^{exponent}, "
              f"sum {sum(values)}, peak {max(abs(v) for v in values)}, "
              f"ripple {low:+.2f} to {high:+.2f} dB, stop {stop:.1f} dB")
    print(f"chan_a stage-2 table: {len(rotated_a2(tables, cos_a))} coefficients")
    for key, value in shifts.items():
        print(f"{key} = {value}")
    print(f"worst accumulator magnitude {worst} (2^{np.log2(worst):.2f}) of 2^{ACC_BITS - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
