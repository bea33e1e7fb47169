#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_load_vectors.py : operating workloads of the top bench
# ---------------------------------------------------------------------------
"""Writes tests/cases/top_load_wide.hex and top_load_nonly.hex.

Each file holds noise for both streams (the 169 stream alone in nonly), the
slot levels that the channelizer and detector models give for it, and the
replayed candidates of one measured window with their arrival cycles and
the records that the decoder and scheduler models give. Run from the
repository root: python3 model/gen_load_vectors.py [FOLDER], where FOLDER
replaces tests/cases.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channelizer  # noqa: E402
import decoder  # noqa: E402
import detector  # noqa: E402
import gen_top_vectors as top  # noqa: E402
import scheduler  # noqa: E402

# ---------------------------------------------------------------------------
# Traffic
# ---------------------------------------------------------------------------
# False hits on noise at threshold 22: the long simulations of the models
# found 12 in 257 ms of wide-mode streams, 0.73 a slot and second. Each one
# becomes a candidate whose first page fails its header trial or first check.
FALSE_PER_SLOT = 12 / 0.2574 / 64

# Meters heard: 3,000 R2 and 3,000 N meters, each sending every 15 minutes.
METERS = {"r2": 3000, "n": 3000}
METER_INTERVAL_S = 900.0

# 0.6 s of traffic is delivered in each 100 us window.
COMPRESSION = 6000

# The window in 169 stream samples. The sub-band filter of chan_b reaches
# its middle taps with the sub-band job of sample 384 (300 us), the first
# whose outputs carry the noise at its full level, and a job starts at
# every 64th sample, so the window holds the two whole jobs of samples 384
# and 448. The streams end with the window.
WINDOW_START_169 = 384
WINDOW_169 = 128
SAMPLE_NS_169 = 1e9 / 1.28e6
WINDOW_S = WINDOW_169 * SAMPLE_NS_169 * 1e-9

# Arrivals fill the first 75% of the window, so the last jobs end in it.
ARRIVALS_PART = 0.75

MODES = {
    "wide": dict(cycles_169=90, slots={"r2": 40, "n": 24}, seed=2031),
    "nonly": dict(cycles_169=60, slots={"r2": 0, "n": 24}, seed=2032),
}

NOISE_RMS = 150.0

# Frame lengths (L field) of the true frames
L_FIELD_R2 = (30, 60)
L_FIELD_N = (20, 40)


def planned(mode):
    """Candidates of each kind in one window."""
    seconds = WINDOW_S * COMPRESSION
    slots = MODES[mode]["slots"]
    counts = {
        top.UNCODED_FALSE: FALSE_PER_SLOT * slots["r2"] * seconds,
        top.CODED_FALSE: FALSE_PER_SLOT * slots["n"] * seconds,
        top.UNCODED_TRUE: METERS["r2"] / METER_INTERVAL_S * seconds if slots["r2"] else 0.0,
        top.CODED_TRUE: METERS["n"] / METER_INTERVAL_S * seconds,
    }
    return {kind: int(value + 0.5) for kind, value in counts.items()}


# ---------------------------------------------------------------------------
# Streams and levels
# ---------------------------------------------------------------------------
def noise(rng, count):
    out = []
    for _ in range(count):
        i = int(round(rng.gauss(0, NOISE_RMS)))
        q = int(round(rng.gauss(0, NOISE_RMS)))
        out.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
    return out


def slot_samples(mode, rng):
    count_169 = WINDOW_START_169 + WINDOW_169
    count_868 = count_169 * 3 // 2 if mode == "wide" else 0
    a_in = noise(rng, count_868)
    b_in = noise(rng, count_169)
    return a_in, b_in, channelizer.chan_a_run(a_in) + channelizer.chan_b_run(b_in)


def strongest_metric(out):
    """Largest metric of any strobe of any slot, with every slot searching
    and no candidate, so no hit can come whatever the pool holds."""
    best = [0]
    plain = detector.correlate

    def watched(window, kind):
        metrics = plain(window, kind)
        best[0] = max(best[0], max(metrics))
        return metrics

    detector.correlate = watched
    try:
        dets = [detector.Detector(24) for _ in range(4)]
        for slot, part, i, q, index in out:
            hit, _symbol = dets[part].sample(slot, i, q, index, 0, 0)
            assert hit is None
    finally:
        detector.correlate = plain
    return best[0]


# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
def true_frame(rng, coded):
    """Symbols, pages and record bytes of a true frame of several pages."""
    while True:
        if coded:
            frame = decoder.random_frame(rng, l_field=rng.randint(*L_FIELD_N))
            symbols = decoder.noisy_symbols(decoder.coded_frame(frame), 0.35, rng)
            ok, coded_bytes, _ = decoder.header_trial(symbols)
            if not ok:
                continue
            data, words = decoder.full_decode(symbols, coded_bytes)
            passed, length = decoder.crc_full_bytes(words, coded_bytes)
            data = data[:length]
            if not passed or data != list(frame):
                continue
        else:
            frame = decoder.random_frame(rng, l_field=rng.randint(*L_FIELD_R2))
            symbols = decoder.noisy_symbols(decoder.bytes_to_bits(frame), 0.2, rng)
            ok, length = decoder.crc_first_block(symbols)
            if not ok or not decoder.crc_full_symbols(symbols, length)[0]:
                continue
            data = decoder.symbols_to_bytes(symbols, length)
            if data != list(frame):
                continue
        return symbols, (len(symbols) + 255) // 256, data


def candidate_lines(rng, kind, part, slot, arrival):
    coded = int(kind in (top.CODED_FALSE, top.CODED_TRUE))
    if kind in (top.CODED_TRUE, top.UNCODED_TRUE):
        symbols, pages, data = true_frame(rng, coded)
        first = True
    else:
        symbols, first, data = top.candidate(rng, kind)
        pages = 1
    index = rng.randrange(1 << 16)
    metric = (rng.randint(detector.DEFAULT_THRESHOLD, 24) << 8) | rng.randrange(128)
    offset = rng.randrange(256)
    rssi = rng.randrange(256)
    record = []
    if data:
        record = [word for word, _last in scheduler.frame_record(
            part, slot, data, index=index, rssi=rssi, offset=offset - 256 if offset > 127 else offset,
            metric=metric, coded=coded, replay=1)]
    descriptor = (kind | (int(first) << 4) | (int(data is not None) << 5) | (pages << 8)
                  | (index << 16) | (metric << 32) | (offset << 48) | (rssi << 56))
    place = arrival | (part << 32) | (slot << 36) | (len(record) << 40)
    lines = [descriptor, place] + decoder.pack_words(symbols, 16 * pages) + record
    return lines, pages, len(data) if data else 0


def candidates(mode, rng):
    """Entries in arrival order. Slots are taken from a shuffled list of
    each kind, so no slot is posted twice in a window."""
    counts = planned(mode)
    cycles = WINDOW_169 * MODES[mode]["cycles_169"]
    kinds = []
    for kind in (top.UNCODED_FALSE, top.CODED_FALSE, top.UNCODED_TRUE, top.CODED_TRUE):
        kinds += [kind] * counts[kind]
    rng.shuffle(kinds)
    arrivals = sorted(rng.randrange(int(cycles * ARRIVALS_PART)) for _ in kinds)
    places = {"r2": [(p, s) for p in range(4) for s in range(10)],
              "n": [(p, s) for p in range(4) for s in range(10, 16)]}
    for places_of_kind in places.values():
        rng.shuffle(places_of_kind)
    entries = []
    for kind, arrival in zip(kinds, arrivals):
        part, slot = places["n" if kind in (top.CODED_FALSE, top.CODED_TRUE) else "r2"].pop()
        lines, pages, length = candidate_lines(rng, kind, part, slot, arrival)
        entries.append((kind, part, slot, arrival, pages, length, lines))
    return counts, entries


# ---------------------------------------------------------------------------
# File
# ---------------------------------------------------------------------------
def write_mode(path, mode):
    rng = random.Random(MODES[mode]["seed"])
    a_in, b_in, out = slot_samples(mode, rng)
    strongest = strongest_metric(out)
    assert strongest < detector.DEFAULT_THRESHOLD, strongest
    level = top.levels(out)
    live = [s for s in range(16) if MODES[mode]["slots"]["r2" if s < 10 else "n"]]
    assert all(level[p][s] > 0 for p in range(4) for s in live)
    counts, entries = candidates(mode, rng)
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_load_vectors.py, %s workload\n" % mode)
        handle.write("%016x\n" % (len(a_in) | (len(b_in) << 16)))
        for i, q in a_in + b_in:
            handle.write("%016x\n" % (((q & 0xFFF) << 12) | (i & 0xFFF)))
        # window, candidates, planned kinds, levels at the end of the streams
        handle.write("%016x\n" % (WINDOW_START_169 | (WINDOW_169 << 16) | (len(entries) << 32)
                                  | (int(mode == "nonly") << 56)))
        handle.write("%016x\n" % (counts[top.UNCODED_FALSE] | (counts[top.CODED_FALSE] << 8)
                                  | (counts[top.UNCODED_TRUE] << 16) | (counts[top.CODED_TRUE] << 24)
                                  | (COMPRESSION << 32)))
        for part in range(4):
            for number in range(4):
                value = sum(level[part][4 * number + j] << (8 * j) for j in range(4))
                handle.write("%016x\n" % value)
        for entry in entries:
            for line in entry[6]:
                handle.write("%016x\n" % line)
    return counts, entries, strongest, len(a_in), len(b_in)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for mode in MODES:
        path = os.path.join(args.folder, "top_load_%s.hex" % mode)
        counts, entries, strongest, count_868, count_169 = write_mode(path, mode)
        pages = sum(entry[4] for entry in entries)
        lengths = ["%s %d" % ("N" if entry[0] == top.CODED_TRUE else "R2", entry[5])
                   for entry in entries if entry[5]]
        print("%s: %d 868 and %d 169 samples, strongest metric %d, %d candidates (%d pages),"
              " false R2 %d, false N %d, frames %s"
              % (path, count_868, count_169, strongest, len(entries), pages,
                 counts[top.UNCODED_FALSE], counts[top.CODED_FALSE], ", ".join(lengths)))


if __name__ == "__main__":
    main()
