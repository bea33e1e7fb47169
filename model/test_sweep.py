#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_sweep.py : carrier sweep across every R2 and N channel
# ---------------------------------------------------------------------------
"""A meter is placed in every channel at every carrier offset in steps of
0.5 kHz and must give its frame through the channelizer and detector models.
Run from the repository root: python3 model/test_sweep.py
"""

import argparse
import atexit
import importlib.util
import json
import math
import multiprocessing
import os
import shutil
import sys
import tempfile
import time

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import numpy as np  # noqa: E402

MODEL = os.path.dirname(os.path.abspath(__file__))

# ---------------------------------------------------------------------------
# Sweep plan
# ---------------------------------------------------------------------------
STEP_KHZ = 0.5
HALF_WIDTH_KHZ = {"r2": 30.0, "n": 6.25}
RATE_HZ = {"r2": 1920e3, "n": 1280e3}
CHANNELS = {"r2": 10, "n": 6}
FIRST_SLOT = {"r2": 0, "n": 10}
GROUP_STEP = 2

CHIP_RATE = 4800.0
BIT_RATE = 2400.0
NOISE_SIGMA = 40.0
CN0_DB_HZ = {"r2": 57.0, "n": 46.0}

L_FIELD = {"r2": 9, "n": 25}
LEAD_S = 2e-3
TAIL_S = 4e-3

# a hit counts from half a chip before the last sync chip to three after it
WINDOW_CHIPS = (-0.5, 3.0)
LOCK_SYMBOLS = 256
LANES = 24

MERGE_WINDOW = 4


def arrival(kind, slot, part):
    """Rank of a sub-band in the order in which its channelizer sends a
    channel's four sub-bands."""
    if kind == "r2":
        return (2, 1, 3, 0).index(part)
    position = 4 * (slot - FIRST_SLOT["n"]) + part
    if position >= 12:
        return 2 * (position - 12)
    return 2 * (11 - position) + 1


def offsets_khz(kind):
    steps = int(round(2 * HALF_WIDTH_KHZ[kind] / STEP_KHZ))
    return [-HALF_WIDTH_KHZ[kind] + STEP_KHZ * k for k in range(steps + 1)]


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
def load_models(models, case):
    """Import channelizer, detector and decoder, from models first if given.
    A case file replaces entries of the channelizer tables."""
    path = [MODEL]
    if models:
        path.insert(0, os.path.abspath(models))
    if case:
        with open(case) as handle:
            entries = json.load(handle)
        folder = tempfile.mkdtemp(prefix="sweep_tables_")
        atexit.register(shutil.rmtree, folder, True)
        source = os.path.join(path[0], "chan_coef_tables.py")
        if not os.path.exists(source):
            source = os.path.join(MODEL, "chan_coef_tables.py")
        with open(source) as handle:
            text = handle.read()
        text += "".join(f"{key} = {value!r}\n" for key, value in entries.items()
                        if not key.startswith("_"))
        with open(os.path.join(folder, "chan_coef_tables.py"), "w") as handle:
            handle.write(text)
        path.insert(0, folder)
    sys.path[:0] = path
    import channelizer
    import decoder
    import detector
    import scheduler
    return channelizer, detector, decoder, scheduler


# ---------------------------------------------------------------------------
# Channelizer over all blocks at once
# ---------------------------------------------------------------------------
def chan_a_array(ch, samples):
    """chan_a_run as one array of rows (slot, part, i, q, index)."""
    tab = ch.tab
    data = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    x = np.concatenate([np.zeros((ch.A_STAGE1_TAPS, 2), dtype=np.int64), data])
    blocks = len(data) // ch.A_BLOCK
    m = np.arange(blocks)
    p = np.arange(32)
    r = np.arange(3)

    # polyphase partial sums
    newest = ch.A_STAGE1_TAPS + ch.A_BLOCK * m + ch.A_BLOCK - 1
    index = newest[:, None, None] - p[None, :, None] - 32 * r[None, None, :]
    taps = ch.H_A1[p[:, None] + 32 * r[None, :]]
    v = np.stack([(taps * x[index, part]).sum(axis=2) for part in (0, 1)], axis=2)
    v = ch.round_saturate(v, tab.A_SHIFT_V, 16)

    # ten bins
    u = np.zeros((blocks, ch.R2_CHANNELS, 2), dtype=np.int64)
    u[:, 5] = ch.round_saturate(16384 * v.sum(axis=1), tab.A_SHIFT_U, 16)
    for k in range(1, 6):
        cos_k = ch.cos_a(k * p)
        sin_k = ch.sin_a(k * p)
        ci = v[:, :, 0] @ cos_k
        cq = v[:, :, 1] @ cos_k
        si = v[:, :, 0] @ sin_k
        sq = v[:, :, 1] @ sin_k
        sign = np.where((k % 2 == 1) & (m % 2 == 1), -1, 1)
        if k <= 4:
            plus = np.stack([sign * (ci - sq), sign * (cq + si)], axis=1)
            u[:, 5 + k] = ch.round_saturate(plus, tab.A_SHIFT_U, 16)
        minus = np.stack([sign * (ci + sq), sign * (cq - si)], axis=1)
        u[:, 5 - k] = ch.round_saturate(minus, tab.A_SHIFT_U, 16)

    # sub-band pairs of the due channels
    taps2 = ch.A_STAGE2_TAPS
    n = np.arange(taps2)
    rows = []
    for c in range(ch.R2_CHANNELS):
        due = m[m % ch.A_DECIMATION2 == c % ch.A_DECIMATION2]
        history = np.concatenate([np.zeros((taps2, 2), dtype=np.int64), u[:, c]])
        window = history[taps2 + due[:, None] - n[None, :]]
        for order, (rr, hi, lo) in enumerate(ch.A_PAIRS):
            ci = window[:, :, 0] @ ch.A2_COS[rr]
            cq = window[:, :, 1] @ ch.A2_COS[rr]
            si = window[:, :, 0] @ ch.A2_SIN[rr]
            sq = window[:, :, 1] @ ch.A2_SIN[rr]
            y_plus = ch.round_saturate(np.stack([ci - sq, cq + si], axis=1), tab.A_SHIFT_Y, 16)
            y_minus = ch.round_saturate(np.stack([ci + sq, cq - si], axis=1), tab.A_SHIFT_Y, 16)
            phase = (2 * rr * due) % 32
            cos_m = ch.cos_a(phase)
            sin_m = ch.sin_a(phase)
            z_plus = ch.round_saturate(np.stack([cos_m * y_plus[:, 0] + sin_m * y_plus[:, 1],
                                                 cos_m * y_plus[:, 1] - sin_m * y_plus[:, 0]],
                                                axis=1), tab.A_SHIFT_Z, 12)
            z_minus = ch.round_saturate(np.stack([cos_m * y_minus[:, 0] - sin_m * y_minus[:, 1],
                                                  cos_m * y_minus[:, 1] + sin_m * y_minus[:, 0]],
                                                 axis=1), tab.A_SHIFT_Z, 12)
            for position, (part, z) in enumerate(((hi, z_plus), (lo, z_minus))):
                key = (due * ch.R2_CHANNELS + c) * 4 + 2 * order + position
                rows.append(np.column_stack([key, np.full(len(due), c), np.full(len(due), part),
                                             z[:, 0], z[:, 1],
                                             (due // ch.A_DECIMATION2) & 0xFFFF]))
    table = np.concatenate(rows)
    return table[np.argsort(table[:, 0], kind="stable"), 1:]


def chan_b_array(ch, samples):
    """chan_b_run as one array of rows (slot, part, i, q, index)."""
    tab = ch.tab
    data = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    x = np.concatenate([np.zeros((ch.B_STAGE1_TAPS, 2), dtype=np.int64), data])
    jobs = len(data) // ch.B_BLOCK

    # decimator jobs
    j = np.arange(jobs)
    n1 = np.arange(ch.B_STAGE1_TAPS)
    newest = ch.B_STAGE1_TAPS + ch.B_BLOCK * j + ch.B_BLOCK - 1
    index = newest[:, None] - n1[None, :]
    w = np.stack([x[index, part] @ ch.H_B1 for part in (0, 1)], axis=1)
    w = ch.round_saturate(w, tab.B_SHIFT_W, 16)

    # sub-band jobs
    taps2 = ch.B_STAGE2_TAPS
    n2 = np.arange(taps2)
    t = np.arange(ch.B_FRAME - 1, jobs, ch.B_FRAME)
    f = t // ch.B_FRAME
    history = np.concatenate([np.zeros((taps2, 2), dtype=np.int64), w])
    window = history[taps2 + t[:, None] - n2[None, :]]
    rows = []
    for q in range(ch.B_PAIRS):
        ci = window[:, :, 0] @ ch.B2_COS[q]
        cq = window[:, :, 1] @ ch.B2_COS[q]
        si = window[:, :, 0] @ ch.B2_SIN[q]
        sq = window[:, :, 1] @ ch.B2_SIN[q]
        y_plus = ch.round_saturate(np.stack([ci - sq, cq + si], axis=1), tab.B_SHIFT_Y, 16)
        y_minus = ch.round_saturate(np.stack([ci + sq, cq - si], axis=1), tab.B_SHIFT_Y, 16)
        phase = (5 * (2 * q + 1) * t) % 512
        cos_t = ch.cos_b(phase)
        sin_t = ch.sin_b(phase)
        z_plus = ch.round_saturate(np.stack([cos_t * y_plus[:, 0] + sin_t * y_plus[:, 1],
                                             cos_t * y_plus[:, 1] - sin_t * y_plus[:, 0]],
                                            axis=1), tab.B_SHIFT_Z, 12)
        z_minus = ch.round_saturate(np.stack([cos_t * y_minus[:, 0] - sin_t * y_minus[:, 1],
                                              cos_t * y_minus[:, 1] + sin_t * y_minus[:, 0]],
                                             axis=1), tab.B_SHIFT_Z, 12)
        for position, (sub_band, z) in enumerate(((12 + q, z_plus), (11 - q, z_minus))):
            slot, part = ch.n_sub_band(sub_band)
            key = (f * ch.B_PAIRS + q) * 2 + position
            rows.append(np.column_stack([key, np.full(len(f), slot), np.full(len(f), part),
                                         z[:, 0], z[:, 1], f & 0xFFFF]))
    table = np.concatenate(rows)
    return table[np.argsort(table[:, 0], kind="stable"), 1:]


def check_arrays(ch):
    """The array versions equal chan_a_run and chan_b_run bit for bit, on
    noise and tones up to saturation."""
    rng = np.random.default_rng(5)
    for run, array, rate, count, tones in (
            (ch.chan_a_run, chan_a_array, 1920.0, 96 * 60, (-300.0, -41.3, 7.5, 100.0, 268.0)),
            (ch.chan_b_run, chan_b_array, 1280.0, 64 * 40, (-31.25, -4.0, 6.25, 40.0))):
        total = rng.normal(0, 300.0, (count, 2))
        for number, freq in enumerate(tones):
            amplitude = 2896.0 if number == 0 else 400.0
            total += np.array(ch.tone(count, freq, rate, amplitude, phase=number), dtype=float)
        samples = np.clip(np.round(total), -2048, 2047).astype(np.int64)
        samples = [tuple(row) for row in samples.tolist()]
        reference = np.array(run(samples), dtype=np.int64)
        fast = array(ch, samples)
        if reference.shape != fast.shape or not np.array_equal(reference, fast):
            raise SystemExit(f"array channelizer differs from {run.__name__}")


# ---------------------------------------------------------------------------
# Correlator with numpy
# ---------------------------------------------------------------------------
def fast_correlator(det):
    patterns = {kind: np.array([(value >> k) & 1 for k in range(24)], dtype=bool)
                for kind, value in det.PATTERN.items()}
    levels = 2 * np.arange(24) - 23
    k = np.arange(24)

    def correlate(window, kind):
        w = np.asarray(window, dtype=np.int64)
        chips = np.stack([2 * w[2 * k], w[2 * k] + w[2 * k + 1],
                          2 * w[2 * k + 1], w[2 * k + 1] + w[2 * k + 2]])
        decisions = (2 * chips[:, None, :]) > levels[None, :, None]
        agree = (decisions == patterns[kind][None, None, :]).sum(axis=2)
        return agree.T.reshape(-1).tolist()

    return correlate


def check_correlator(det, correlate):
    rng = np.random.default_rng(1)
    for _ in range(300):
        window = [int(v) for v in rng.integers(-8, 8, 49)]
        for kind in ("r2", "n"):
            if correlate(window, kind) != det.correlate(window, kind):
                raise SystemExit("numpy correlator differs from detector.correlate")


# ---------------------------------------------------------------------------
# Meter signals
# ---------------------------------------------------------------------------
def air_chips(det, dec, kind, frame):
    if kind == "r2":
        return det.burst_chips("r2", dec.bytes_to_bits(frame))
    return det.burst_chips("n", dec.coded_frame(frame))


def stimulus_module():
    """The meter waveform always comes from this checkout's detector model,
    also when --models points the models under test elsewhere."""
    spec = importlib.util.spec_from_file_location("stimulus", os.path.join(MODEL, "detector.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


STIMULUS = stimulus_module()


def modulate(kind, chips, rate, count, start, carrier_hz, amplitude, phase):
    per_chip = rate / CHIP_RATE
    length = int(math.ceil(len(chips) * per_chip))
    levels = STIMULUS.chip_frequency(kind, chips, per_chip, length)
    frequency = np.zeros(count)
    envelope = np.zeros(count)
    end = min(count, start + length)
    frequency[start:end] = levels[:end - start] + carrier_hz
    envelope[start:end] = amplitude
    return envelope * np.exp(1j * (2 * math.pi * np.cumsum(frequency) / rate + phase))


def amplitude_for(kind, cn0_db):
    """Carrier amplitude for a carrier to noise density of cn0_db dB-Hz."""
    noise_density = 2 * NOISE_SIGMA ** 2 / RATE_HZ[kind]
    return math.sqrt(2 * noise_density * 10 ** (cn0_db / 10))


# ---------------------------------------------------------------------------
# One run: a group of channels at one offset
# ---------------------------------------------------------------------------
class Candidate:
    def __init__(self, hit):
        self.hit = hit
        self.symbols = []


def slot_candidate(detector, slot, rows, window):
    """Candidate of one sub-band slot. A hit before the window starts
    nothing, as if its first block had failed at once, so that a false hit on
    the lead noise cannot hold the slot."""
    candidate = None
    for i, q, index in rows:
        busy = candidate is not None
        locked = busy and len(candidate.symbols) >= LOCK_SYMBOLS
        hit, symbol = detector.sample(slot, i, q, index, int(busy), int(locked))
        if symbol is not None and candidate is not None:
            candidate.symbols.append(symbol)
        if hit and hit["index"] >= window[0]:
            candidate = Candidate(hit)
    if candidate is not None and candidate.hit["index"] <= window[1]:
        return candidate
    return None


def frame_of(dec, kind, symbols, length):
    """Frame bytes from the candidate's symbols, or None when a check fails."""
    if kind == "r2":
        if len(symbols) < 8 * dec.FIRST_BLOCK or not dec.crc_first_block(symbols)[0]:
            return None
        return dec.symbols_to_bytes(symbols, dec.FIRST_BLOCK)
    coded_bytes = length + 1
    if len(symbols) < 16 * coded_bytes or not dec.header_trial(symbols[:256])[0]:
        return None
    data, _ = dec.full_decode(symbols, coded_bytes)
    data = data[:length]
    return data if dec.check_blocks(data) else None


def run_group(job):
    kind, group, offset, cn0_db, seed = job
    rng = np.random.default_rng(seed)
    rate = RATE_HZ[kind]
    slot_rate = rate / 16 / CH.A_DECIMATION2 if kind == "r2" else rate / 64
    channels = list(range(group, CHANNELS[kind], GROUP_STEP))
    centre = CH.r2_centre_khz if kind == "r2" else CH.n_centre_khz

    # meters of the group
    frames = {}
    chips = {}
    for c in range(CHANNELS[kind]):
        body = [int(v) for v in rng.integers(0, 256, L_FIELD[kind])]
        frames[c] = DEC.build_frame(L_FIELD[kind], body)
        chips[c] = air_chips(DET, DEC, kind, frames[c])
    longest = max(len(chips[c]) for c in channels)
    block = 48 if kind == "r2" else 64
    count = block * int(math.ceil((LEAD_S + longest / CHIP_RATE + TAIL_S) * rate / block))
    signal = np.zeros(count, dtype=complex)
    sync_end = {}
    amplitude = amplitude_for(kind, cn0_db)
    head = len(DET.burst_chips(kind, []))
    for c in channels:
        start = int(LEAD_S * rate) + int(rng.integers(0, int(rate / CHIP_RATE)))
        signal += modulate(kind, chips[c], rate, count, start,
                           (centre(c) + offset) * 1e3, amplitude, rng.uniform(0, 2 * math.pi))
        sync_end[c] = start / rate + head / CHIP_RATE
    signal += rng.normal(0, NOISE_SIGMA, count) + 1j * rng.normal(0, NOISE_SIGMA, count)
    samples = np.stack([np.clip(np.round(signal.real), -2048, 2047),
                        np.clip(np.round(signal.imag), -2048, 2047)], axis=1).astype(np.int64)

    # slot samples and the candidate of every sub-band slot of the kind
    out = chan_a_array(CH, samples) if kind == "r2" else chan_b_array(CH, samples)
    detectors = [DET.Detector(LANES) for _ in range(4)]
    candidates = {}
    for c in range(CHANNELS[kind]):
        slot = FIRST_SLOT[kind] + c
        reference = sync_end.get(c, LEAD_S + head / CHIP_RATE)
        window = (int((reference + WINDOW_CHIPS[0] / CHIP_RATE) * slot_rate),
                  int(math.ceil((reference + WINDOW_CHIPS[1] / CHIP_RATE) * slot_rate)))
        for part in range(4):
            rows = out[(out[:, 0] == slot) & (out[:, 1] == part)][:, 2:].tolist()
            candidate = slot_candidate(detectors[part], slot, rows, window)
            if candidate is not None:
                candidates[(c, part)] = candidate

    # merges as the scheduler model takes the hits, in the order in which the
    # channelizer sends their samples: an R2 channel c is due in blocks 3k +
    # (c mod 3), and N sub-bands in the order of arrival()
    def sent(key):
        index = candidates[key].hit["index"]
        rank = arrival(kind, FIRST_SLOT[kind] + key[0], key[1])
        if kind == "r2":
            return (CH.A_DECIMATION2 * index + key[0] % CH.A_DECIMATION2, key[0], rank)
        return (index, rank)

    scheduler = SCHED.Scheduler(window=MERGE_WINDOW)
    order = sorted(candidates, key=sent)
    for c, part in order:
        hit = candidates[(c, part)].hit
        scheduler.hit(part, FIRST_SLOT[kind] + c, hit["index"], hit["metric"],
                      offset=hit["offset"], rssi=hit["rssi"])
    kept = {key for key in candidates
            if scheduler.records[key[1] * SCHED.SLOTS + FIRST_SLOT[kind] + key[0]].state == SCHED.HIT}

    # a meter is delivered when a kept candidate of its channel, or of the
    # sub-band beside it across a channel edge, gives its frame
    results = []
    dumped = []
    for c in range(CHANNELS[kind]):
        own = c in channels
        sent = frames[c][:DEC.FIRST_BLOCK] if kind == "r2" else frames[c]
        near = [(c, part) for part in range(4)] + [(c - 1, 3), (c + 1, 0)]
        near = [key for key in near if key in candidates]
        seen = []
        delivered = None
        for key in near:
            got = frame_of(DEC, kind, candidates[key].symbols, len(frames[c]))
            hit = candidates[key].hit
            seen.append({"channel": key[0], "part": key[1], "metric": hit["metric"],
                         "offset": hit["offset"], "rssi": hit["rssi"], "index": hit["index"],
                         "rank": arrival(kind, FIRST_SLOT[kind] + key[0], key[1]),
                         "kept": key in kept, "frame": own and got == sent,
                         "extra": {name: hit[name] for name in ("first", "last", "bins") if name in hit}})
            if key in kept and own and got == sent and delivered is None:
                delivered = key
            if key in kept and not own and key[0] == c and got is not None:
                results.append((kind, c, offset, None, key[1], hit["metric"]))
        if own:
            best = max((key for key in near if key in kept), default=None,
                       key=lambda key: candidates[key].hit["metric"])
            shown = delivered or best
            results.append((kind, c, offset, delivered is not None,
                            None if shown is None else shown[1],
                            0 if shown is None else candidates[shown].hit["metric"]))
            if DUMP or delivered is None:
                dumped.append({"kind": kind, "channel": c, "offset_khz": offset, "cn0": cn0_db,
                               "seed": seed, "passed": delivered is not None, "hits": seen})
    return results + [("dump", record) for record in dumped]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
CH = DET = DEC = SCHED = None
DUMP = False


def main():
    global CH, DET, DEC, SCHED, DUMP
    parser = argparse.ArgumentParser()
    parser.add_argument("--cn0-r2", type=float, default=CN0_DB_HZ["r2"],
                        help="R2 carrier to noise density, dB-Hz")
    parser.add_argument("--cn0-n", type=float, default=CN0_DB_HZ["n"],
                        help="N carrier to noise density, dB-Hz")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kinds", default="r2,n")
    parser.add_argument("--models", help="folder of channelizer, detector and tables to use")
    parser.add_argument("--chan-a-case", help="JSON file of chan_a table entries")
    parser.add_argument("--dump", help="JSON lines file of every sub-band's hit for each meter")
    parser.add_argument("--rank", choices=("profile", "offset"), default="profile",
                        help="merge rank of equal M: bin profile (release 1.1) or offset estimate (1.0)")
    parser.add_argument("--offsets", help="comma-separated offsets in kHz, a subset of the sweep's steps")
    args = parser.parse_args()
    DUMP = bool(args.dump)

    began = time.time()
    CH, DET, DEC, SCHED = load_models(args.models, args.chan_a_case)
    if hasattr(DET, "RANK"):
        DET.RANK = args.rank
    elif args.rank != "offset":
        raise SystemExit("the detector model has no rank rule but the offset estimate")
    chosen = None
    if args.offsets:
        chosen = {round(float(value) * 2) / 2 for value in args.offsets.split(",")}
    check_arrays(CH)
    correlate = fast_correlator(DET)
    check_correlator(DET, correlate)
    DET.correlate = correlate

    jobs = []
    kinds = args.kinds.split(",")
    cn0 = {"r2": args.cn0_r2, "n": args.cn0_n}
    for kind in kinds:
        for number, offset in enumerate(offsets_khz(kind)):
            if chosen is not None and offset not in chosen:
                continue
            for group in range(GROUP_STEP):
                seed = args.seed * 1000003 + 7919 * (kind == "n") + 97 * number + group
                jobs.append((kind, group, offset, cn0[kind], seed))
    jobs.sort(key=lambda job: job[0] == "n")
    with multiprocessing.get_context("fork").Pool(args.processes) as pool:
        results = [row for rows in pool.imap_unordered(run_group, jobs) for row in rows]
    records = [row[1] for row in results if row[0] == "dump"]
    results = [row for row in results if row[0] != "dump"]
    if args.dump:
        with open(args.dump, "w") as handle:
            for record in records:
                handle.write(json.dumps(record) + "\n")
    lost = {(record["kind"], record["channel"], record["offset_khz"]): record
            for record in records if not record["passed"]}

    failed = 0
    for kind in kinds:
        own = sorted(row for row in results if row[0] == kind and row[3] is not None)
        missing = [row for row in own if not row[3]]
        stray = sorted(row for row in results if row[0] == kind and row[3] is None)
        failed += len(missing)
        print(f"{kind}: C/N0 {cn0[kind]:.1f} dB-Hz (Eb/N0 {cn0[kind] - 10 * math.log10(BIT_RATE):.1f} dB), "
              f"amplitude {amplitude_for(kind, cn0[kind]):.2f}, noise {NOISE_SIGMA:.0f} per I and Q")
        print(f"{kind}: {len(own) - len(missing)} of {len(own)} channel offsets give their frame")
        for row in missing:
            record = lost[(kind, row[1], row[2])]
            print(f"MISS {kind} channel {row[1]} offset {row[2]:+.2f} kHz seed {record['seed']}"
                  + (f" best hit sub-band {row[4]} metric {row[5]}" if row[4] is not None else " no hit"))
            for hit in record["hits"]:
                print(f"  hit channel {hit['channel']} sub-band {hit['part']} M {hit['metric'] >> 8}"
                      f" offset {hit['offset']} rssi {hit['rssi']} index {hit['index']}"
                      f" {'kept' if hit['kept'] else 'merged'}, {'frame' if hit['frame'] else 'no frame'}")
        if stray:
            seen = sorted({round(abs(row[2]), 2) for row in stray})
            print(f"{kind}: a neighbour's frame in {len(stray)} channels without a meter, "
                  f"at offsets of {seen[0]:.2f} to {seen[-1]:.2f} kHz from its own centre")
    if chosen is not None:
        print(f"offsets {', '.join(f'{value:+.2f}' for value in sorted(chosen))} kHz only")
    print(f"seed {args.seed}, rank rule {args.rank}")
    print(f"wall time {time.time() - began:.0f} s, {args.processes} processes")
    if failed:
        print(f"SWEEP FAIL: {failed} offsets without their frame")
        return 1
    print("SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
