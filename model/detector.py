# ---------------------------------------------------------------------------
# detector.py : bit-exact model of the partition detector
# ---------------------------------------------------------------------------
"""Bit-exact model of the det_group detection datapath (one partition).

The model follows the detector specification. It processes slot samples in
arrival order, which is exact for the RTL because every effect of a sample on
its own slot (including the restart after a hit) lands before the next sample
of that slot can arrive. R2 slot samples come at 40 kS/s and are taken in
pairs, so detection runs at 20 kS/s in every slot.
"""

import math

import numpy as np

# ---------------------------------------------------------------------------
# Rates and sizes
# ---------------------------------------------------------------------------
SAMPLE_RATE    = 20000
R2_SAMPLE_RATE = 40000
CHIP_RATE      = 4800
SLOTS          = 16
FIRST_N_SLOT   = 10
HYPOTHESES     = 96
TIMING_PHASES  = 4
OFFSET_BINS    = 24
PATTERN_CHIPS  = 24
HISTORY_DEPTH  = 2 * PATTERN_CHIPS

NCO_MODULUS   = 25
NCO_STEP      = 6
NCO_MIDDLE    = 13

# phase advance for timing phases 0..3 (quarter chips, in 1/25 chip)
PHASE_ADVANCE = (0, 6, 13, 19)

# CORDIC angle table, units of 2*pi/4096
CORDIC_TABLE  = (512, 302, 160, 81, 41, 20, 10, 5)

# ---------------------------------------------------------------------------
# Per-kind constants
# ---------------------------------------------------------------------------
# pattern bit k is the chip k chips before the newest one
PATTERN       = {"r2": 0x547696, "n": 0x55F68D}
LAST_CHIP     = {"r2": 0, "n": 1}
HIST_SHIFT    = {"r2": 6, "n": 4}
OFFSET_SCALE  = {"r2": 4, "n": 1}
NOMINAL_CHIP  = {"r2": 307, "n": 123}
DEVIATION_HZ  = {"r2": 6000.0, "n": 2400.0}

DEFAULT_THRESHOLD = 22

# Merge rank in the low bits of hit_metric: "profile" ranks R2 hits of equal
# M by their bin profile (release 1.1), "offset" by the offset estimate alone
# (release 1.0).
RANK = "profile"
PROFILE_CHANCE = 288


def hit_latency(lanes):
    """Cycles from smp_valid to hit_valid."""
    return 8 + issue_cycles(lanes)


SYMBOL_LATENCY = 6


def issue_cycles(lanes):
    groups = lanes // TIMING_PHASES
    return -(-OFFSET_BINS // groups)


def slot_kind(slot):
    return "n" if slot >= FIRST_N_SLOT else "r2"


def slot_rate(kind):
    """Slot samples per second of a slot kind."""
    return R2_SAMPLE_RATE if kind == "r2" else SAMPLE_RATE


def is_detection_sample(slot, index):
    """Every N sample, and the odd-index sample of an R2 pair."""
    return slot >= FIRST_N_SLOT or index % 2 == 1


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ---------------------------------------------------------------------------
# Arithmetic blocks
# ---------------------------------------------------------------------------
def cordic(i, q):
    """Vectoring CORDIC: returns (phase in 2*pi/256, magnitude)."""
    x, y = i, q
    angle = 8
    if x < 0:
        x, y = -x, -y
        angle += 2048
    for step, table in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += table
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= table
    phase = (angle >> 4) & 0xFF
    return phase, x


def log_level(magnitude):
    """Level of one sample: 16 * floor(log2) plus four mantissa bits."""
    if magnitude <= 0:
        return 0
    exponent = magnitude.bit_length() - 1
    if exponent >= 4:
        mantissa = (magnitude >> (exponent - 4)) & 15
    else:
        mantissa = (magnitude << (4 - exponent)) & 15
    return 16 * exponent + mantissa


def quantize_history(matched, kind):
    shift = HIST_SHIFT[kind]
    return clamp((matched + (1 << (shift - 1))) >> shift, -8, 7)


def soft4(value, shift):
    return clamp((value + (1 << (shift - 1))) >> shift, -8, 7)


def interpolate(window, tau, k):
    """Chip k of timing phase tau from the half-chip window, twice its mean."""
    if tau == 0:
        return 2 * window[2 * k]
    if tau == 1:
        return window[2 * k] + window[2 * k + 1]
    if tau == 2:
        return 2 * window[2 * k + 1]
    return window[2 * k + 1] + window[2 * k + 2]


def hit_metric(best, offset, profile=None):
    """M in bits [12:8] and a rank in [6:0], so that of two hits with equal M
    the one nearer its sub-band centre compares larger. The rank is
    127 - |offset|, or for an R2 hit under the profile rule the profile mass
    above chance in steps of two, at most 127."""
    if profile is None:
        return (best << 8) | (127 - abs(offset))
    return (best << 8) | clamp((profile - PROFILE_CHANCE) >> 1, 0, 127)


def profile_mass(metrics):
    """Sum over the 24 offset bins of each bin's best metric over its four
    timing phases."""
    return sum(max(metrics[4 * j:4 * j + TIMING_PHASES]) for j in range(OFFSET_BINS))


def correlate(window, kind):
    """Metrics of the 96 hypotheses, index = 4 * offset_bin + timing_phase."""
    pattern = PATTERN[kind]
    metrics = [0] * HYPOTHESES
    for tau in range(TIMING_PHASES):
        chips = [interpolate(window, tau, k) for k in range(PATTERN_CHIPS)]
        for j in range(OFFSET_BINS):
            level = 2 * j - 23
            agree = 0
            for k in range(PATTERN_CHIPS):
                decision = 1 if 2 * chips[k] > level else 0
                if decision == (pattern >> k) & 1:
                    agree += 1
            metrics[4 * j + tau] = agree
    return metrics


# ---------------------------------------------------------------------------
# Detector
# ---------------------------------------------------------------------------
class SlotState:
    def __init__(self):
        self.prev_phase = 0
        self.stored = 0
        self.disc = [0, 0, 0]
        self.nco = 0
        self.freq = 0
        self.level = 0
        self.collecting = 0
        self.parity = 0
        self.first_chip = 0
        self.prev_sign = 0
        self.mid_sign = 0
        self.mid_valid = 0
        self.history = [0] * HISTORY_DEPTH


class Detector:
    def __init__(self, lanes=32, threshold=DEFAULT_THRESHOLD, slot_enable=0xFFFF, rank=None):
        if lanes % TIMING_PHASES or not 24 <= lanes <= 48:
            raise ValueError("LANES must be a multiple of 4 in 24..48")
        self.rank = RANK if rank is None else rank
        if self.rank not in ("profile", "offset"):
            raise ValueError(f"unknown rank rule {self.rank}")
        self.lanes = lanes
        self.threshold = threshold
        self.slot_enable = slot_enable
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.cand_metric = [0] * SLOTS

    def levels(self):
        return [state.level >> 3 for state in self.slots]

    def sample(self, slot, i, q, index, busy, locked):
        """One slot sample. Returns (hit or None, symbol value or None)."""
        state = self.slots[slot]
        kind = slot_kind(slot)

        # discriminator
        phase, magnitude = cordic(i, q)
        difference = wrap(phase - state.prev_phase, 8)
        state.prev_phase = phase
        if kind == "n":
            disc = difference
        elif index & 1:
            disc = state.stored + difference
        else:
            state.stored = difference
            return None, None

        # matched filter
        matched = disc + sum(state.disc)
        state.disc = [disc] + state.disc[:2]

        # level
        inst = log_level(magnitude)
        state.level += ((inst << 3) - state.level) >> 3

        # chip clock
        nco = state.nco + NCO_STEP
        strobe = nco >= NCO_MODULUS
        if strobe:
            nco -= NCO_MODULUS
        middle = (not strobe) and state.nco < NCO_MIDDLE <= nco
        state.nco = nco

        # history, two values a chip
        chip = quantize_history(matched, kind)
        window = None
        if strobe:
            window = [chip] + state.history
        if strobe or middle:
            state.history = [chip] + state.history[:-1]

        # tracking and symbols
        symbol = None
        corrected = matched - ((state.freq + 16) >> 5)
        if state.collecting and not busy:
            state.collecting = 0
        elif state.collecting:
            if middle:
                state.mid_sign = 1 if corrected >= 0 else 0
                state.mid_valid = 1
            if strobe:
                sign = 1 if corrected >= 0 else 0
                if state.mid_valid and sign != state.prev_sign:
                    adjust = 1 if state.mid_sign == sign else -1
                    state.nco = max(0, state.nco + adjust)
                state.mid_valid = 0
                state.prev_sign = sign
                nominal = NOMINAL_CHIP[kind]
                error = clamp(corrected - (nominal if sign else -nominal), -256, 255)
                state.freq += error
                if kind == "n":
                    symbol = soft4(corrected, 5)
                elif state.parity == 0:
                    state.first_chip = corrected
                    state.parity = 1
                else:
                    symbol = soft4(state.first_chip - corrected, 7)
                    state.parity = 0

        # search and pick
        hit = None
        searching = strobe and (self.slot_enable >> slot) & 1 and not (busy and locked)
        if searching:
            metrics = correlate(window, kind)
            best = max(metrics)
            first = metrics.index(best)
            last = HYPOTHESES - 1 - metrics[::-1].index(best)
            accept = best >= self.threshold
            if busy:
                accept = accept and best > self.cand_metric[slot]
            if accept:
                tau = first & 3
                offset = ((first >> 2) + (last >> 2) - 23) * OFFSET_SCALE[kind]
                profile = None
                if self.rank == "profile" and kind == "r2":
                    profile = profile_mass(metrics)
                hit = {
                    "slot": slot, "index": index, "metric": hit_metric(best, offset, profile),
                    "offset": offset, "rssi": state.level >> 3, "replay": 0,
                    "phase": tau,
                }
                self.cand_metric[slot] = best
                state.collecting = 1
                state.parity = 0
                state.nco += PHASE_ADVANCE[tau]
                state.freq = offset * 128
                state.prev_sign = LAST_CHIP[kind]
                state.mid_valid = 0
        return hit, symbol


def run(samples, lanes=32, threshold=DEFAULT_THRESHOLD, slot_enable=0xFFFF, pool=None):
    """Run a list of (slot, i, q, index) samples.

    pool gives the busy and locked state that each sample sees: a list of
    (busy, locked) pairs, one for each sample, or an object with
    state(slot) -> (busy, locked) and update(slot, hit, symbol) called after each
    sample, or None for a pool that never holds a candidate.
    Returns (hits, symbols, states); each hit and symbol carries the number of the
    sample that produced it, states holds the (busy, locked) that each sample saw.
    """
    detector = Detector(lanes, threshold, slot_enable)
    hits = []
    symbols = []
    states = []
    given = isinstance(pool, (list, tuple))
    for number, (slot, i, q, index) in enumerate(samples):
        if given:
            busy, locked = pool[number]
        elif pool:
            busy, locked = pool.state(slot)
        else:
            busy, locked = 0, 0
        states.append((busy, locked))
        hit, symbol = detector.sample(slot, i, q, index, busy, locked)
        if hit:
            hit["sample"] = number
            hits.append(hit)
        if symbol is not None:
            symbols.append({"sample": number, "slot": slot, "value": symbol})
        if pool and not given:
            pool.update(slot, hit, symbol)
    return hits, symbols, states


class SimplePool:
    """Stand-in for the page pool's busy and locked flags.

    A start makes the slot busy. The candidate locks once lock_symbols symbols
    are in and is released after release_symbols symbols.
    """

    def __init__(self, lock_symbols=256, release_symbols=400):
        self.lock_symbols = lock_symbols
        self.release_symbols = release_symbols
        self.busy = [0] * SLOTS
        self.count = [0] * SLOTS

    def state(self, slot):
        busy = self.busy[slot]
        return busy, int(busy and self.count[slot] >= self.lock_symbols)

    def update(self, slot, hit, symbol):
        if symbol is not None and self.busy[slot]:
            self.count[slot] += 1
            if self.count[slot] >= self.release_symbols:
                self.busy[slot] = 0
        if hit:
            self.busy[slot] = 1
            self.count[slot] = 0


# ---------------------------------------------------------------------------
# Signal generator
# ---------------------------------------------------------------------------
R2_SYNC = "000111011010010110"
N_SYNC = "1111011010001101"


def burst_chips(slot_kind_name, bits, preamble_chips=None):
    """Chips on air: preamble, sync word, then the payload.

    R2 payload bits are Manchester coded (bit b gives chips b, not b). N payload
    bits are sent as they are (code symbols of a coded frame).
    """
    if slot_kind_name == "r2":
        count = 40 if preamble_chips is None else preamble_chips
        chips = [k & 1 for k in range(count)]
        chips += [int(c) for c in R2_SYNC]
        for bit in bits:
            chips += [bit, 1 - bit]
    else:
        count = 16 if preamble_chips is None else preamble_chips
        chips = [k & 1 for k in range(count)]
        chips += [int(c) for c in N_SYNC]
        chips += list(bits)
    return chips


def make_burst(slot_kind_name, bits, freq_offset_hz=0.0, timing_phase=0.0, snr_db=30.0,
               seed=0, amplitude=800.0, lead_samples=200, tail_samples=100,
               preamble_chips=None):
    """Complex slot samples (list of (i, q)) of one meter burst, R2 at 40 kS/s
    and N at 20 kS/s.

    timing_phase delays the chip grid by that fraction of a chip. snr_db is the
    signal to noise ratio per slot sample, in the slot's 40 kHz (R2) or 20 kHz
    (N). Noise alone fills lead_samples before and tail_samples after the
    burst, counted in slot samples.
    """
    rng = np.random.default_rng(seed)
    chips = burst_chips(slot_kind_name, bits, preamble_chips)
    oversample = 8
    fine_rate = slot_rate(slot_kind_name) * oversample
    samples_per_chip = fine_rate / CHIP_RATE
    burst_fine = int(math.ceil((len(chips) + timing_phase) * samples_per_chip))
    total_fine = (lead_samples + tail_samples) * oversample + burst_fine
    frequency = np.zeros(total_fine)
    start = lead_samples * oversample
    levels = chip_frequency(slot_kind_name, chips, samples_per_chip, burst_fine, timing_phase)
    frequency[start:start + burst_fine] = levels + freq_offset_hz
    phase = 2 * math.pi * np.cumsum(frequency) / fine_rate
    envelope = np.zeros(total_fine)
    envelope[start:start + burst_fine] = amplitude
    signal = envelope * np.exp(1j * (phase + rng.uniform(0, 2 * math.pi)))
    signal = signal[::oversample]
    noise_sigma = amplitude / math.sqrt(2) / (10 ** (snr_db / 20))
    noise = rng.normal(0, noise_sigma, len(signal)) + 1j * rng.normal(0, noise_sigma, len(signal))
    signal = signal + noise
    i_part = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q_part = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(i_part, q_part)]


def chip_frequency(kind, chips, samples_per_chip, length, timing_phase=0.0):
    """Instantaneous frequency in Hz of length samples of a chip sequence."""
    deviation = DEVIATION_HZ[kind]
    times = (np.arange(length) / samples_per_chip) - timing_phase
    chip_index = np.clip(np.floor(times).astype(int), 0, len(chips) - 1)
    levels = np.where(np.array(chips)[chip_index] == 1, deviation, -deviation)
    if kind == "n":
        # Gaussian shaping, BT = 0.5
        span = int(samples_per_chip * 3)
        taps = np.arange(-span, span + 1) / samples_per_chip
        sigma = math.sqrt(math.log(2)) / (2 * math.pi * 0.5)
        pulse = np.exp(-taps ** 2 / (2 * sigma ** 2))
        pulse /= pulse.sum()
        levels = np.convolve(levels, pulse, mode="same")
    return levels


def make_noise(count, sigma=40.0, seed=0):
    rng = np.random.default_rng(seed)
    i_part = np.clip(np.round(rng.normal(0, sigma, count)), -2048, 2047).astype(int)
    q_part = np.clip(np.round(rng.normal(0, sigma, count)), -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(i_part, q_part)]


def interleave(streams, first_index=0):
    """Slot samples in arrival order, in steps of 25 us.

    At each step every R2 slot gives one sample and, at every second step,
    every N slot gives one, slot 0 to 15. streams maps a slot to its list of
    (i, q); a slot without a stream or past the end of its stream is left out.
    Every slot's index starts at first_index.
    """
    steps = max(len(stream) * (1 if slot_kind(slot) == "r2" else 2)
                for slot, stream in streams.items())
    samples = []
    for step in range(steps):
        for slot in range(SLOTS):
            stream = streams.get(slot)
            if stream is None:
                continue
            if slot_kind(slot) == "r2":
                time = step
            elif step & 1:
                time = step >> 1
            else:
                continue
            if time < len(stream):
                i, q = stream[time]
                samples.append((slot, i, q, (first_index + time) & 0xFFFF))
    return samples
