#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# channelizer.py : bit-exact model of chan_a, chan_b and chan_out
# ---------------------------------------------------------------------------
"""Every sum is exact (no accumulator wraps), so only the rounding points
matter, not the order of the products.  A slot sample is the tuple
(slot, partition, i, q, index)."""

import numpy as np

try:
    from . import chan_coef_tables as tab
except ImportError:
    import chan_coef_tables as tab

# ---------------------------------------------------------------------------
# Frequency plan
# ---------------------------------------------------------------------------
A_RATE_KHZ = 1920.0
B_RATE_KHZ = 1280.0
R2_CHANNELS = 10
N_CHANNELS = 6
SUB_BANDS = 4


def r2_centre_khz(channel, sub_band=None):
    """R2 channel or sub-band centre relative to the 868 stream's DC."""
    centre = (channel - 5) * 60.0
    if sub_band is None:
        return centre
    return centre + (sub_band - 1.5) * 15.0


def n_centre_khz(channel, sub_band=None):
    """N channel or sub-band centre relative to the 169 stream's DC."""
    if sub_band is None:
        return (channel - 2.5) * 12.5
    return 1.5625 * (2 * (4 * channel + sub_band) - 23)


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
TRIG_ONE = 1 << 14


# largest magnitude before saturation of each rounding shift, for the tests
PEAKS = {}


def round_saturate(acc, shift, bits, name=None):
    """Round half up at bit shift-1, then clamp to a signed bits-wide range."""
    value = (np.asarray(acc, dtype=np.int64) + (1 << (shift - 1))) >> shift
    if name is not None:
        PEAKS[name] = max(PEAKS.get(name, 0), int(np.abs(value).max()))
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def coefficient(h, trig):
    """Rotated coefficient: h x trig / 2^14, rounded half up."""
    return (np.asarray(h, dtype=np.int64) * np.asarray(trig, dtype=np.int64)
            + (1 << 13)) >> 14


def pair_sums(cos_coef, sin_coef, data_i, data_q):
    """acc0 = sum (c + j s) d and acc1 = sum (c - j s) d for complex data d."""
    ci = int(np.dot(cos_coef, data_i))
    cq = int(np.dot(cos_coef, data_q))
    si = int(np.dot(sin_coef, data_i))
    sq = int(np.dot(sin_coef, data_q))
    plus = (ci - sq, cq + si)
    minus = (ci + sq, cq - si)
    return plus, minus


def rotate(value, cos_value, sin_value, conjugate):
    """cos.v - j sin.v (conjugate False) or cos.v + j sin.v (True), unrounded."""
    vi, vq = value
    if conjugate:
        return (cos_value * vi - sin_value * vq, cos_value * vq + sin_value * vi)
    return (cos_value * vi + sin_value * vq, cos_value * vq - sin_value * vi)


H_A1 = np.array(tab.H_A1, dtype=np.int64)
H_A2 = np.array(tab.H_A2, dtype=np.int64)
H_B1 = np.array(tab.H_B1, dtype=np.int64)
H_B2 = np.array(tab.H_B2, dtype=np.int64)
COS_A = np.array(tab.COS_A, dtype=np.int64)
COS_B = np.array(tab.COS_B, dtype=np.int64)


def cos_a(index):
    return COS_A[np.asarray(index) % 32]


def sin_a(index):
    return COS_A[(np.asarray(index) - 8) % 32]


def cos_b(index):
    return COS_B[np.asarray(index) % 512]


def sin_b(index):
    return COS_B[(np.asarray(index) - 128) % 512]


def padded(samples, history):
    """Complex samples as two int64 arrays, with zeros before the first."""
    data = np.array(samples, dtype=np.int64).reshape(-1, 2)
    zeros = np.zeros((history, 2), dtype=np.int64)
    data = np.concatenate([zeros, data])
    return data[:, 0], data[:, 1]


# ---------------------------------------------------------------------------
# chan_a: 32-band polyphase bank, then four sub-bands per R2 channel
# ---------------------------------------------------------------------------
A_BLOCK = 16
A_STAGE1_TAPS = 96
A_STAGE2_TAPS = len(tab.H_A2)
A_DECIMATION2 = 3
A_PAIRS = ((1, 2, 1), (3, 3, 0))          # (r, sub-band of +r, sub-band of -r)

# stage 2 coefficients of each pair, tap n = 0 (newest) to 23
A2_COS = {}
A2_SIN = {}
for _r, _hi, _lo in A_PAIRS:
    _n = np.arange(A_STAGE2_TAPS)
    A2_COS[_r] = coefficient(H_A2, cos_a(2 * _r * _n))
    A2_SIN[_r] = coefficient(H_A2, sin_a(2 * _r * _n))


def chan_a_run(samples):
    """Slot samples of chan_a in production order."""
    x_i, x_q = padded(samples, A_STAGE1_TAPS)
    base = A_STAGE1_TAPS
    blocks = len(samples) // A_BLOCK
    u_hist = np.zeros((R2_CHANNELS, blocks + A_STAGE2_TAPS, 2), dtype=np.int64)
    out = []
    p = np.arange(32)
    for m in range(blocks):
        newest = base + A_BLOCK * m + A_BLOCK - 1

        # polyphase partial sums
        v = np.zeros((32, 2), dtype=np.int64)
        for r in range(3):
            taps = H_A1[p + 32 * r]
            index = newest - p - 32 * r
            v[:, 0] += taps * x_i[index]
            v[:, 1] += taps * x_q[index]
        v = round_saturate(v, tab.A_SHIFT_V, 16, "a_v")

        # ten bins of the 32-point transform
        u = np.zeros((R2_CHANNELS, 2), dtype=np.int64)
        acc = (int(np.sum(cos_a(0 * p) * v[:, 0])), int(np.sum(cos_a(0 * p) * v[:, 1])))
        u[5] = round_saturate(acc, tab.A_SHIFT_U, 16, "a_u")
        for k in range(1, 6):
            sign = -1 if (k % 2 == 1 and m % 2 == 1) else 1
            plus, minus = pair_sums(cos_a(k * p), sin_a(k * p), v[:, 0], v[:, 1])
            if k <= 4:
                u[5 + k] = round_saturate((sign * plus[0], sign * plus[1]), tab.A_SHIFT_U, 16, "a_u")
            u[5 - k] = round_saturate((sign * minus[0], sign * minus[1]), tab.A_SHIFT_U, 16, "a_u")
        u_hist[:, A_STAGE2_TAPS + m] = u

        # sub-bands of the channels due in this block
        for c in range(R2_CHANNELS):
            if c % A_DECIMATION2 != m % A_DECIMATION2:
                continue
            index = m // A_DECIMATION2
            window = u_hist[c, A_STAGE2_TAPS + m - np.arange(A_STAGE2_TAPS)]
            for r, hi, lo in A_PAIRS:
                plus, minus = pair_sums(A2_COS[r], A2_SIN[r], window[:, 0], window[:, 1])
                y_plus = [int(t) for t in round_saturate(plus, tab.A_SHIFT_Y, 16, "a_y")]
                y_minus = [int(t) for t in round_saturate(minus, tab.A_SHIFT_Y, 16, "a_y")]
                phase = (2 * r * m) % 32
                c_value = int(cos_a(phase))
                s_value = int(sin_a(phase))
                z_plus = round_saturate(rotate(y_plus, c_value, s_value, False),
                                        tab.A_SHIFT_Z, 12)
                z_minus = round_saturate(rotate(y_minus, c_value, s_value, True),
                                         tab.A_SHIFT_Z, 12)
                out.append((c, hi, int(z_plus[0]), int(z_plus[1]), index & 0xFFFF))
                out.append((c, lo, int(z_minus[0]), int(z_minus[1]), index & 0xFFFF))
    return out


# ---------------------------------------------------------------------------
# chan_b: decimate by 8, then 24 rotated sub-band filters
# ---------------------------------------------------------------------------
B_BLOCK = 8
B_FRAME = 8
B_STAGE1_TAPS = 48
B_STAGE2_TAPS = 84
B_PAIRS = 12

B2_COS = []
B2_SIN = []
for _q in range(B_PAIRS):
    _n = np.arange(B_STAGE2_TAPS)
    _step = 5 * (2 * _q + 1)
    B2_COS.append(coefficient(H_B2, cos_b(_step * _n)))
    B2_SIN.append(coefficient(H_B2, sin_b(_step * _n)))


def n_sub_band(position):
    """Slot and partition of sub-band position 0..23 (ascending frequency)."""
    return 10 + position // 4, position % 4


def chan_b_run(samples):
    """Slot samples of chan_b in production order."""
    x_i, x_q = padded(samples, B_STAGE1_TAPS)
    base = B_STAGE1_TAPS
    jobs = len(samples) // B_BLOCK
    taps1 = H_B1
    w = np.zeros((jobs + B_STAGE2_TAPS, 2), dtype=np.int64)
    out = []
    n1 = np.arange(B_STAGE1_TAPS)
    n2 = np.arange(B_STAGE2_TAPS)
    for j in range(jobs):
        newest = base + B_BLOCK * j + B_BLOCK - 1
        acc = (int(np.dot(taps1, x_i[newest - n1])), int(np.dot(taps1, x_q[newest - n1])))
        w[B_STAGE2_TAPS + j] = round_saturate(acc, tab.B_SHIFT_W, 16, "b_w")
        if j % B_FRAME != B_FRAME - 1:
            continue
        f = j // B_FRAME
        t = j
        window = w[B_STAGE2_TAPS + t - n2]
        for q in range(B_PAIRS):
            plus, minus = pair_sums(B2_COS[q], B2_SIN[q], window[:, 0], window[:, 1])
            y_plus = [int(v) for v in round_saturate(plus, tab.B_SHIFT_Y, 16, "b_y")]
            y_minus = [int(v) for v in round_saturate(minus, tab.B_SHIFT_Y, 16, "b_y")]
            phase = (5 * (2 * q + 1) * t) % 512
            c_value = int(cos_b(phase))
            s_value = int(sin_b(phase))
            z_plus = round_saturate(rotate(y_plus, c_value, s_value, False),
                                    tab.B_SHIFT_Z, 12)
            z_minus = round_saturate(rotate(y_minus, c_value, s_value, True),
                                     tab.B_SHIFT_Z, 12)
            slot, part = n_sub_band(12 + q)
            out.append((slot, part, int(z_plus[0]), int(z_plus[1]), f & 0xFFFF))
            slot, part = n_sub_band(11 - q)
            out.append((slot, part, int(z_minus[0]), int(z_minus[1]), f & 0xFFFF))
    return out


# ---------------------------------------------------------------------------
# chan_out: merge onto the partition buses
# ---------------------------------------------------------------------------
def partition_streams(a_samples, b_samples):
    """Per partition, the chan_a and the chan_b samples in their own order.

    The order between a chan_a and a chan_b sample on one partition follows
    their arrival times and is not part of the model.
    """
    streams = []
    for part in range(SUB_BANDS):
        streams.append({
            "a": [s for s in a_samples if s[1] == part],
            "b": [s for s in b_samples if s[1] == part],
        })
    return streams


# ---------------------------------------------------------------------------
# Test signals
# ---------------------------------------------------------------------------
def tone(count, freq_khz, rate_khz, amplitude, phase=0.0):
    """Complex tone quantized to 12-bit I and Q."""
    n = np.arange(count)
    angle = 2.0 * np.pi * freq_khz * n / rate_khz + phase
    i = np.clip(np.round(amplitude * np.cos(angle)), -2048, 2047).astype(int)
    q = np.clip(np.round(amplitude * np.sin(angle)), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def level_db(out, slot, part, skip, full_scale=2048.0):
    """RMS level of one slot and sub-band in dB below a 2048 amplitude."""
    values = [complex(s[2], s[3]) for s in out if s[0] == slot and s[1] == part]
    values = np.array(values[skip:])
    power = np.mean(np.abs(values) ** 2) if len(values) else 0.0
    return 10.0 * np.log10(max(power, 1e-12) / full_scale ** 2)
