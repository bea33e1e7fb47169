#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_long_vectors.py : meters from the pins for the long simulation
# ---------------------------------------------------------------------------
"""Stream samples and expected results of the long simulation runs.

A meter's frame is modulated at the stream rate, noise is added to both
streams, and the models give what the receiver must send: the channelizer,
one detector per partition, a page pool that holds each candidate until its
first page is checked, the scheduler and the decoders. The case file
tests/cases/long_RUN.hex is small and committed. The samples are written at
build time:

    python3 model/gen_long_vectors.py RUN --out DIR     samples and case in DIR
    python3 model/gen_long_vectors.py RUN --update      case into tests/cases
    python3 model/gen_long_vectors.py --list            run names
    python3 model/gen_long_vectors.py RUN --case FILE --corrupt DIR
                                                        FILE with one frame byte
                                                        changed, into DIR

With --frame-optional a run whose frame the models do not give is written
with the records they do give, which may be none, instead of failing.
--rank offset gives the hit ranks of release 1.0.
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channelizer  # noqa: E402
import decoder  # noqa: E402
import detector  # noqa: E402
import scheduler  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 24

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# kind r2: 868 stream, channel 0-9; kind n: 169 stream, channel 0-5.
# offset_khz is the meter's carrier against its channel centre.
RUNS = {
    "r2_wide": dict(mode="wide", kind="r2", channel=3, offset_khz=-7.1, l_field=25,
                    amplitude=220.0, noise=6.0, seed=11, lead_ms=4.0),
    "n_wide": dict(mode="wide", kind="n", channel=3, offset_khz=1.7, l_field=10,
                   amplitude=220.0, noise=6.0, seed=12, lead_ms=4.0),
    "n_nonly": dict(mode="nonly", kind="n", channel=1, offset_khz=-1.4, l_field=25,
                    amplitude=220.0, noise=6.0, seed=13, lead_ms=4.0),
    "merge": dict(mode="wide", kind="n", channel=4, offset_khz=0.0, l_field=10,
                  amplitude=220.0, noise=6.0, seed=14, lead_ms=4.0),
}

# Carriers at 0, +3, -3, +7.5 and -7.5 kHz from a sub-band centre. R2 meters
# use sub-band 1 of channel 3 throughout. An N carrier must stay inside its
# 12.5 kHz channel, so +7.5 kHz is taken from sub-band 0 and -7.5 kHz from
# sub-band 3, the others from sub-band 1.
SUB_BAND_OFFSETS = [("0", 0.0), ("p3", 3.0), ("m3", -3.0), ("p7p5", 7.5), ("m7p5", -7.5)]


def sub_band_runs(kind, mode, channel, l_field, first_seed):
    centre = channelizer.r2_centre_khz if kind == "r2" else channelizer.n_centre_khz
    for number, (label, from_sub_band) in enumerate(SUB_BAND_OFFSETS):
        sub_band = 1
        if kind == "n" and from_sub_band == 7.5:
            sub_band = 0
        elif kind == "n" and from_sub_band == -7.5:
            sub_band = 3
        offset = centre(channel, sub_band) - centre(channel) + from_sub_band
        RUNS["%s_%s_%s" % (kind, mode, label)] = dict(
            mode=mode, kind=kind, channel=channel, offset_khz=offset, l_field=l_field,
            amplitude=220.0, noise=6.0, seed=first_seed + number, lead_ms=4.0)


sub_band_runs("r2", "wide", 3, 25, 21)
sub_band_runs("n", "wide", 3, 10, 31)
sub_band_runs("n", "nonly", 1, 25, 41)

# R2 meter midway between sub-bands 0 and 1 of channel 4, 7 and 8 kHz from
# their centres, at 80 dB-Hz. Its first chip is at 868 sample 4004, as in the
# carrier sweep's case of seed 2, so both sub-bands hit with M = 24 and
# offsets +64 and -64. Sub-band 1 does not track the meter, so the frame
# comes only when the merge keeps sub-band 0 by its profile.
RUNS["r2_wide_ch4_m15p5"] = dict(mode="wide", kind="r2", channel=4, offset_khz=-15.5, l_field=9,
                                 amplitude=86.6, noise=6.0, seed=2, lead_ms=2.0857)

RATE_868 = 1920e3
RATE_169 = 1280e3
CHIP_RATE = 4800.0

# cycles of clk_core between samples, per stream and mode
SPACING_868 = 60
SPACING_169 = {"wide": 90, "nonly": 60}

END_MARK = 0x454E4400

# A run ends a few symbols after the first page, or the whole frame, is in.
SYMBOL_MARGIN = 6

# A hit's two record words are staged one a cycle, and no hit is taken
# while any words wait, so hits that arrive before the staging ends are
# taken together.
HIT_WORDS = 2


# ---------------------------------------------------------------------------
# Correlator, vectorized
# ---------------------------------------------------------------------------
PATTERN_BITS = {kind: np.array([(value >> k) & 1 for k in range(24)], dtype=bool)
                for kind, value in detector.PATTERN.items()}
BIN_LEVELS = 2 * np.arange(24) - 23


def fast_correlate(window, kind):
    """detector.correlate with numpy: metric index 4 j + tau."""
    w = np.asarray(window, dtype=np.int64)
    k = np.arange(24)
    chips = np.stack([2 * w[2 * k], w[2 * k] + w[2 * k + 1],
                      2 * w[2 * k + 1], w[2 * k + 1] + w[2 * k + 2]])
    decisions = (2 * chips[:, None, :]) > BIN_LEVELS[None, :, None]
    agree = (decisions == PATTERN_BITS[kind][None, None, :]).sum(axis=2)
    return [int(value) for value in agree.T.reshape(-1)]


def check_fast_correlate():
    rng = np.random.default_rng(1)
    reference = detector.correlate
    for _ in range(200):
        window = [int(v) for v in rng.integers(-8, 8, 49)]
        for kind in ("r2", "n"):
            assert fast_correlate(window, kind) == reference(window, kind)


# ---------------------------------------------------------------------------
# Meter signal at the stream rate
# ---------------------------------------------------------------------------
def meter_frame(run, rng):
    l_field = run["l_field"]
    body = [int(v) for v in rng.integers(0, 256, l_field)]
    return decoder.build_frame(l_field, body)


def air_chips(run, frame):
    if run["kind"] == "r2":
        return detector.burst_chips("r2", decoder.bytes_to_bits(frame))
    return detector.burst_chips("n", decoder.coded_frame(frame))


def carrier_khz(run):
    if run["kind"] == "r2":
        return channelizer.r2_centre_khz(run["channel"]) + run["offset_khz"]
    return channelizer.n_centre_khz(run["channel"]) + run["offset_khz"]


def modulate(run, chips, rate, count, start, rng):
    """Complex meter signal of count samples, the first chip at sample start."""
    per_chip = rate / CHIP_RATE
    length = int(math.ceil(len(chips) * per_chip))
    levels = detector.chip_frequency(run["kind"], chips, per_chip, length)
    frequency = np.zeros(count)
    envelope = np.zeros(count)
    end = min(count, start + length)
    frequency[start:end] = levels[:end - start] + carrier_khz(run) * 1e3
    envelope[start:end] = run["amplitude"]
    phase = 2 * math.pi * np.cumsum(frequency) / rate + rng.uniform(0, 2 * math.pi)
    return envelope * np.exp(1j * phase)


def quantize(signal, noise, rng):
    signal = signal + rng.normal(0, noise, len(signal)) + 1j * rng.normal(0, noise, len(signal))
    i_part = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q_part = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i_part.tolist(), q_part.tolist()))


def streams(run, rng, frame):
    """Sample lists of both streams (the 868 one empty in nonly)."""
    chips = air_chips(run, frame)
    head_chips = len(detector.burst_chips(run["kind"], []))
    if run["kind"] == "r2":
        symbols = max(256, 16 * ((len(frame) + 1) // 2)) + SYMBOL_MARGIN
        symbol_chips = 2 * symbols
    else:
        symbol_chips = max(256, 16 * (len(frame) + 1)) + SYMBOL_MARGIN
    duration = run["lead_ms"] * 1e-3 + (head_chips + symbol_chips) / CHIP_RATE

    count_868 = 0
    if run["mode"] == "wide":
        count_868 = 96 * int(math.ceil(duration * RATE_868 / 96))
    count_169 = 64 * int(math.ceil(duration * RATE_169 / 64))

    samples_868 = []
    if count_868:
        rate = RATE_868
        start = int(run["lead_ms"] * 1e-3 * rate)
        signal = np.zeros(count_868, dtype=complex)
        if run["kind"] == "r2":
            signal = modulate(run, chips, rate, count_868, start, rng)
        samples_868 = quantize(signal, run["noise"], rng)
    rate = RATE_169
    start = int(run["lead_ms"] * 1e-3 * rate)
    signal = np.zeros(count_169, dtype=complex)
    if run["kind"] == "n":
        signal = modulate(run, chips, rate, count_169, start, rng)
    samples_169 = quantize(signal, run["noise"], rng)
    return samples_868, samples_169


# ---------------------------------------------------------------------------
# Slot samples in time order
# ---------------------------------------------------------------------------
def slot_events(run, samples_868, samples_169):
    """(cycle, partition, slot, i, q, index), cycles counted from the first
    sample. The cycles only order the events; the merge needs the order of
    the sub-bands of one channel, which follows the channelizer schedule."""
    events = []
    if samples_868:
        out = channelizer.chan_a_run(samples_868)
        # chan_a's rotation gives sub-bands 2 and 1, then 3 and 0 four cycles later
        emitted = {2: 0, 1: 1, 3: 4, 0: 5}
        for slot, part, i, q, index in out:
            block = 3 * index + slot % 3
            cycle = SPACING_868 * (16 * block + 15) + 570 + 116 * (slot // 3) + emitted[part]
            events.append((cycle, part, slot, i, q, index))
    spacing = SPACING_169[run["mode"]]
    out = channelizer.chan_b_run(samples_169)
    for number, (slot, part, i, q, index) in enumerate(out):
        pair = (number % 24) // 2
        cycle = spacing * (64 * index + 63) + 300 + 190 * pair + number % 2
        events.append((cycle, part, slot, i, q, index))
    events.sort(key=lambda event: (event[0], event[1]))
    return events


# ---------------------------------------------------------------------------
# Partitions, pool and scheduler
# ---------------------------------------------------------------------------
class Candidate:
    def __init__(self):
        self.symbols = []
        self.locked = False
        self.words = 0
        self.complete = False
        self.data = []
        self.decoded = []


class System:
    """A first page is checked, and a complete frame decoded, checked and
    copied, before the next detection sample of its slot. The model holds
    while that work ends within the spacing of a slot's detection samples,
    5,760 cycles in wide mode and 3,840 in N-only. A header trial takes about
    260 cycles and the full decode of these frames (at most 32 coded bytes)
    about 520.

    A hit that arrives before the words of earlier hits are staged is taken
    with them, round robin by partition and not in arrival order. That order
    decides a merge of equal metrics, such as that of a meter midway between
    two R2 sub-bands, so the model keeps it. It assumes that the processor is
    free when the staging ends."""

    def __init__(self, coded_slots=0xFC00):
        self.detectors = [detector.Detector(LANES) for _ in range(4)]
        self.sched = scheduler.Scheduler(coded_slots=coded_slots)
        self.candidates = {}
        self.hits = []
        self.records = []
        self.frames = []
        self.released = 0
        self.waiting = []
        self.staged = 0
        self.last_part = scheduler.PARTITIONS - 1

    def pool_state(self, part, slot):
        cand = self.candidates.get((part, slot))
        if cand is None:
            return 0, 0
        return 1, int(cand.locked)

    def apply_releases(self):
        while self.released < len(self.sched.releases):
            part, slot, op, words = self.sched.releases[self.released]
            self.released += 1
            cand = self.candidates.get((part, slot))
            if op == 0:
                self.candidates.pop((part, slot), None)
            elif cand is not None and cand.locked and not cand.words:
                cand.words = words
                self.check_full(part, slot)

    def check_full(self, part, slot):
        cand = self.candidates[(part, slot)]
        if cand.words and not cand.complete and len(cand.symbols) >= 16 * cand.words:
            self.sched.rdy(part, slot, 1)
            self.last_part = part
            cand.complete = True

    def run_jobs(self):
        while True:
            started = self.sched.dispatch_all()
            if not started:
                return
            for unit, entry, kind, words, length in started:
                self.finish(unit, entry, kind, length)
                self.apply_releases()
                for part in range(4):
                    self.sched.expire_guard(part)

    def finish(self, unit, entry, kind, length):
        part, slot = divmod(entry, 16)
        cand = self.candidates[(part, slot)]
        symbols = cand.symbols
        coded = self.sched.coded(entry)
        if unit == "frame":
            record = self.sched.records[entry]
            data = cand.data[:length]
            words = scheduler.frame_record(part, slot, data, index=record.index,
                                           rssi=record.rssi, offset=record.offset,
                                           metric=record.metric, coded=coded)
            self.records.append((entry, [word for word, _ in words]))
            self.frames.append((entry, data))
            self.sched.done(unit, True)
        elif kind == 0 and coded:
            passed, coded_bytes, _ = decoder.header_trial(symbols[:256])
            self.sched.done(unit, passed, coded_bytes)
        elif kind == 0:
            passed, length_bytes = decoder.crc_first_block(symbols[:256])
            self.sched.done(unit, passed, length_bytes)
        elif kind == 1 and coded:
            data, words = decoder.full_decode(symbols, length)
            cand.decoded = words
            cand.data = data[:length]
            self.sched.done(unit, True, length)
        elif kind == 1:
            passed, _, _ = decoder.crc_full_symbols(symbols, length)
            cand.data = decoder.symbols_to_bytes(symbols, length)
            self.sched.done(unit, passed, length)
        else:
            passed, _ = decoder.crc_full_bytes(cand.decoded, length)
            self.sched.done(unit, passed, length - 1)

    def take_hits(self):
        """Waiting hits in the processor's order, round robin from the
        partition after that of the last event taken."""
        while self.waiting:
            turn = min(range(len(self.waiting)),
                       key=lambda n: ((self.waiting[n][1] - self.last_part - 1) % scheduler.PARTITIONS, n))
            cycle, part, slot, hit = self.waiting.pop(turn)
            self.sched.hit(part, slot, hit["index"], hit["metric"], hit["offset"],
                           hit["rssi"], 0, cycle >> 16)
            self.last_part = part
            self.apply_releases()
        self.run_jobs()

    def sample(self, cycle, part, slot, i, q, index):
        if self.waiting and cycle > self.staged:
            self.take_hits()
        busy, locked = self.pool_state(part, slot)
        hit, symbol = self.detectors[part].sample(slot, i, q, index, busy, locked)
        cand = self.candidates.get((part, slot))
        if symbol is not None and cand is not None:
            cand.symbols.append(symbol)
            if len(cand.symbols) == 256 and not cand.locked:
                cand.locked = True
                self.sched.rdy(part, slot, 0)
                self.last_part = part
            elif cand.locked:
                self.check_full(part, slot)
        if hit is not None:
            record = dict(hit, part=part, cycle=cycle)
            self.hits.append(record)
            self.candidates[(part, slot)] = Candidate()
            self.staged = max(self.staged, cycle) + HIT_WORDS
            self.waiting.append((cycle, part, slot, hit))
        self.apply_releases()
        if not self.waiting:
            self.run_jobs()


    def free_pages(self):
        """Free pages of each partition once every sample is taken."""
        free = [detector.SLOTS * 6] * 4
        for (part, slot), cand in self.candidates.items():
            count = len(cand.symbols)
            if cand.words:
                count = min(count, 16 * cand.words)
            free[part] -= max(1, -(-count // 256))
        return free

    def queue(self):
        """QUEUE register: records in use and those waiting for each unit."""
        states = [record.state for record in self.sched.records]
        in_use = sum(state != scheduler.EMPTY for state in states)
        first = states.count(scheduler.WAIT_FIRST)
        full = states.count(scheduler.WAIT_FULL) + states.count(scheduler.WAIT_CHECK)
        copy = states.count(scheduler.WAIT_COPY)
        return in_use | (first << 8) | (full << 16) | (copy << 24)


def simulate(run, samples_868, samples_169):
    system = System()
    for event in slot_events(run, samples_868, samples_169):
        system.sample(*event)
    system.take_hits()
    return system


# ---------------------------------------------------------------------------
# Case file
# ---------------------------------------------------------------------------
def case_lines(name, run, frame, samples_868, samples_169, system):
    lines = ["// generated by model/gen_long_vectors.py %s" % name]
    lines.append("// %s meter, %s mode, channel %d, %+.2f kHz from its centre, L = %d,"
                 % (run["kind"].upper(), run["mode"], run["channel"], run["offset_khz"],
                    run["l_field"]))
    lines.append("// amplitude %.0f LSB, noise %.1f LSB rms in I and Q, seed %d"
                 % (run["amplitude"], run["noise"], run["seed"]))
    lines.append("// frame " + " ".join("%02x" % value for value in frame))
    lines.append("// header: mode, 868 samples, 169 samples, hits, records, counters 0-7,")
    lines.append("// free pages of partitions 0-3, QUEUE")
    header = [int(run["mode"] == "nonly"), len(samples_868), len(samples_169),
              len(system.hits), len(system.records)] + system.sched.counters
    header += system.free_pages() + [system.queue()]
    lines += ["%08x" % value for value in header]
    lines.append("// hits: {partition, slot}, index, metric, {offset, rssi}, model cycle")
    for hit in system.hits:
        lines.append("%08x %08x %08x %08x %08x" % (
            (hit["part"] << 4) | hit["slot"], hit["index"], hit["metric"],
            ((hit["offset"] & 0xFF) << 8) | hit["rssi"], hit["cycle"]))
    lines.append("// records: word count, then the words")
    for entry, words in system.records:
        lines.append("%08x" % len(words))
        lines += ["%08x" % word for word in words]
    lines.append("// end")
    lines.append("%08x" % END_MARK)
    return lines


def write_samples(path, samples):
    """One sample a line, {1, 7'b0, Q, I}: bit 31 marks a written word."""
    with open(path, "w") as handle:
        for i, q in samples:
            handle.write("%08x\n" % ((1 << 31) | ((q & 0xFFF) << 12) | (i & 0xFFF)))


def generate(name, frame_optional=False):
    run = RUNS[name]
    rng = np.random.default_rng(run["seed"])
    frame = meter_frame(run, rng)
    samples_868, samples_169 = streams(run, rng, frame)
    system = simulate(run, samples_868, samples_169)

    # the meter's frame must come out exactly once, a coded one without its
    # tail byte
    expected = list(frame)
    found = [entry for entry, data in system.frames if list(data) == expected]
    if len(found) > 1 or (len(found) == 0 and not frame_optional):
        raise SystemExit("%s: the models give the meter's frame %d times" % (name, len(found)))
    return run, frame, samples_868, samples_169, system, bool(found)


def corrupt(case_path, directory):
    """Copy of a case with byte 6 of the first frame changed, beside links
    to its samples."""
    with open(case_path) as handle:
        lines = handle.read().split("\n")
    start = lines.index("// records: word count, then the words")
    word = start + 1 + 1 + 4
    lines[word] = "%08x" % (int(lines[word], 16) ^ 0x00FF0000)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "case.hex"), "w") as handle:
        handle.write("\n".join(lines))
    for name in ("s868.hex", "s169.hex"):
        link = os.path.join(directory, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(os.path.dirname(case_path), name)), link)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--update", action="store_true")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--case")
    parser.add_argument("--corrupt")
    parser.add_argument("--frame-optional", action="store_true")
    parser.add_argument("--rank", choices=("profile", "offset"), default="profile",
                        help="merge rank of R2 hits: bin profile (release 1.1) or offset estimate (1.0)")
    args = parser.parse_args()
    detector.RANK = args.rank
    if args.list:
        print(" ".join(RUNS))
        return
    if args.corrupt:
        corrupt(args.case, args.corrupt)
        return
    if args.run not in RUNS:
        parser.error("run must be one of " + ", ".join(RUNS))

    check_fast_correlate()
    detector.correlate = fast_correlate
    run, frame, samples_868, samples_169, system, arrived = generate(args.run, args.frame_optional)
    lines = case_lines(args.run, run, frame, samples_868, samples_169, system)
    text = "\n".join(lines) + "\n"

    if args.update:
        with open(os.path.join(REPOSITORY, "tests", "cases", "long_%s.hex" % args.run), "w") as handle:
            handle.write(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "case.hex"), "w") as handle:
            handle.write(text)
        write_samples(os.path.join(args.out, "s868.hex"), samples_868)
        write_samples(os.path.join(args.out, "s169.hex"), samples_169)
    for hit in system.hits:
        print("hit p%d s%-2d index %5d metric 0x%04x offset %4d rssi %3d cycle %d" % (
            hit["part"], hit["slot"], hit["index"], hit["metric"], hit["offset"],
            hit["rssi"], hit["cycle"]))
    print("records %d, counters %s" % (len(system.records), system.sched.counters))
    print("frame %s" % ("yes" if arrived else "no"))


if __name__ == "__main__":
    main()
