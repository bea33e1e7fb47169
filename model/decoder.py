# ---------------------------------------------------------------------------
# decoder.py : reference model of the Viterbi decoders and block CRC
# ---------------------------------------------------------------------------
"""Bit-exact model of u_vit0, u_vit1 and u_crc.

Every function works on plain integers and lists, in the same order and
with the same widths as the RTL, so that a bench can compare word for word.
"""

# ---------------------------------------------------------------------------
# Code and frame constants
# ---------------------------------------------------------------------------
GEN0 = 0o171
GEN1 = 0o133
STATES = 64

CRC_POLY = 0x3D65

METRIC_BITS = 9
METRIC_MOD = 1 << METRIC_BITS
METRIC_INIT = 64
BM_MAX = 30

HEADER_STEPS = 128
HEADER_SEARCH = 6
HEADER_BITS = 96
DEPTH = 32
WINDOW = 32
SLOTS = 128

FIRST_BLOCK = 12
BLOCK = 18
MAX_BYTES = 256


def parity(value):
    return bin(value).count("1") & 1


# ---------------------------------------------------------------------------
# CRC-16 of EN 13757-4
# ---------------------------------------------------------------------------
def crc_bits(bits, crc=0):
    """Run the CRC register over bits, first bit first, without inversion."""
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# residue left by a block followed by its inverted CRC
CRC_RESIDUE = crc_bits([1] * 16)


def crc_byte(crc, value):
    """One byte, MSB first, as the byte-wide CRC step in u_crc."""
    return crc_bits([(value >> (7 - i)) & 1 for i in range(8)], crc)


def crc16(data):
    crc = 0
    for value in data:
        crc = crc_byte(crc, value)
    return crc ^ 0xFFFF


def bytes_to_bits(data):
    return [(value >> (7 - i)) & 1 for value in data for i in range(8)]


def bits_to_bytes(bits):
    out = []
    for n in range(0, len(bits), 8):
        value = 0
        for bit in bits[n:n + 8]:
            value = (value << 1) | bit
        out.append(value)
    return out


# ---------------------------------------------------------------------------
# Frame format A
# ---------------------------------------------------------------------------
def frame_length(l_field):
    """Format A length in bytes from the L field (meaningful from L = 9)."""
    return l_field + 3 + 2 * ((l_field + 6) >> 4)


def block_ends(length):
    """Index of the last byte of each block of a frame of length bytes."""
    ends = []
    end = FIRST_BLOCK - 1
    while end < length - 1:
        ends.append(end)
        end += BLOCK
    ends.append(length - 1)
    return ends


def build_frame(l_field, body):
    """Format A frame: body holds the L-counted bytes after L (C, M, A, data)."""
    assert len(body) == l_field
    data = [l_field] + list(body)
    out = []
    pos = 0
    first = True
    while pos < len(data):
        size = 10 if first else 16
        block = data[pos:pos + size]
        crc = crc16(block)
        out += block + [crc >> 8, crc & 0xFF]
        pos += size
        first = False
    assert len(out) == frame_length(l_field)
    return out


def check_blocks(frame):
    """True when every block CRC of a format A frame passes."""
    crc = 0
    start = 0
    for end in block_ends(len(frame)):
        crc = 0
        for value in frame[start:end + 1]:
            crc = crc_byte(crc, value)
        if crc != CRC_RESIDUE:
            return False
        start = end + 1
    return True


# ---------------------------------------------------------------------------
# Encoder and soft symbols
# ---------------------------------------------------------------------------
def encode(bits):
    """Rate 1/2, K=7, zero start state, outputs of 0o171 then 0o133."""
    state = 0
    out = []
    for bit in bits:
        reg = (bit << 6) | state
        out.append(parity(reg & GEN0))
        out.append(parity(reg & GEN1))
        state = (bit << 5) | (state >> 1)
    return out


def coded_frame(frame):
    """Bits on the air of a coded frame: frame bytes then the tail byte 0x00."""
    return encode(bytes_to_bits(list(frame) + [0]))


def hard_symbols(code_bits, level=7):
    return [level if bit else -level - 1 for bit in code_bits]


def noisy_symbols(code_bits, sigma, rng, scale=3.5):
    """Soft symbols of a BPSK-like channel, 4 bits, saturated."""
    out = []
    for bit in code_bits:
        value = (1.0 if bit else -1.0) + rng.gauss(0.0, sigma)
        out.append(max(-8, min(7, int(round(value * scale - 0.5)))))
    return out


def pack_words(symbols, words=256):
    """Soft symbols into 64-bit page words, symbol j of a word in [4j+3:4j]."""
    out = [0] * words
    for n, value in enumerate(symbols):
        out[n // 16] |= (value & 0xF) << (4 * (n % 16))
    return out


def unpack_symbol(word, j):
    value = (word >> (4 * j)) & 0xF
    return value - 16 if value & 8 else value


# ---------------------------------------------------------------------------
# Viterbi datapath
# ---------------------------------------------------------------------------
def label(j):
    """Code bits {c0, c1} of old state 2j with input 0."""
    reg = 2 * j
    return (parity(reg & GEN0) << 1) | parity(reg & GEN1)


def branch_metrics(sym0, sym1):
    """BM for labels 0..3 ({c0, c1}); cost u for bit 0 and 15-u for bit 1."""
    u0 = sym0 + 8
    u1 = sym1 + 8
    out = []
    for lab in range(4):
        c0 = (lab >> 1) & 1
        c1 = lab & 1
        out.append((15 - u0 if c0 else u0) + (15 - u1 if c1 else u1))
    return out


def acs(pa, pb, bm0, bm1):
    """Survivor into one state: d=1 when the odd predecessor is strictly better."""
    s0 = (pa + bm0) % METRIC_MOD
    s1 = (pb + bm1) % METRIC_MOD
    diff = (s1 - s0) % METRIC_MOD
    d = 1 if diff >= METRIC_MOD // 2 else 0
    return (s1 if d else s0), d


def forward_step(metrics, sym0, sym1, first, search=False):
    """One trellis step; returns new metrics and the two 32-bit words.

    A search step has zero branch metrics: each state takes the smaller
    metric of its two predecessors, so six of them lead every state back to
    the state with the best metric.
    """
    if first:
        metrics = [0] + [METRIC_INIT] * (STATES - 1)
    bm = [0] * 4 if search else branch_metrics(sym0, sym1)
    new = [0] * STATES
    words = [0, 0]
    for half in range(2):
        for b in range(16):
            j = b + 16 * half
            lab = label(j)
            pa = metrics[2 * j]
            pb = metrics[2 * j + 1]
            low, d_low = acs(pa, pb, bm[lab], bm[3 - lab])
            high, d_high = acs(pa, pb, bm[3 - lab], bm[lab])
            new[j] = low
            new[j + 32] = high
            words[half] |= (d_low << b) | (d_high << (16 + b))
    return new, words


def decision(words, state):
    """Decision of state from the step's two words: half s[4], bit {s[5], s[3:0]}."""
    word = words[(state >> 4) & 1]
    return (word >> (((state >> 5) << 4) | (state & 15))) & 1


def traceback(memory, t, length):
    """Trace back from state 0 at step t over length steps; bits newest first."""
    state = 0
    out = []
    for k in range(t - 1, t - 1 - length, -1):
        out.append((k, state >> 5))
        state = ((state << 1) & 63) | decision(memory[k], state)
    return out


def forward(symbols, steps, search=0):
    """Decision words of every step; the last search steps have zero metrics."""
    metrics = [0] * STATES
    memory = []
    for k in range(steps):
        metrics, words = forward_step(metrics, symbols[2 * k], symbols[2 * k + 1], k == 0,
                                      k >= steps - search)
        memory.append(words)
    return memory


def windows(steps):
    """Traceback schedule of a full decode: (t, length, kind)."""
    out = []
    decoded = 0
    t = DEPTH + WINDOW
    while t <= steps - WINDOW:
        out.append((t, DEPTH + WINDOW, "regular"))
        decoded = t - DEPTH
        t += WINDOW
    out.append((steps, steps - decoded, "final"))
    return out


# ---------------------------------------------------------------------------
# Decoder jobs
# ---------------------------------------------------------------------------
def header_trial(symbols):
    """Job kind 0: returns (pass, done_bytes, bits 0..95).

    Steps 122 to 127 are search steps, so the traceback from state 0 at step
    128 enters the decoded steps at the best state of step 122.
    """
    memory = forward(symbols, HEADER_STEPS, HEADER_SEARCH)
    bits = [0] * HEADER_STEPS
    for k, bit in traceback(memory, HEADER_STEPS, HEADER_STEPS):
        bits[k] = bit
    first = bits[:HEADER_BITS]
    residue = crc_bits(first)
    l_field = bits_to_bytes(first[:8])[0]
    coded_bytes = frame_length(l_field) + 1
    ok = residue == CRC_RESIDUE and l_field >= 9 and coded_bytes <= MAX_BYTES
    return ok, coded_bytes, first


def header_trial_reverse_crc(bits):
    """The header CRC as the RTL runs it, over bits 95 down to 0."""
    residue = 0
    multiplier = CRC_POLY
    for k in range(HEADER_BITS - 1, -1, -1):
        if bits[k]:
            residue ^= multiplier
        carry = (multiplier >> 15) & 1
        multiplier = (multiplier << 1) & 0xFFFF
        if carry:
            multiplier ^= CRC_POLY
    return residue


def full_decode(symbols, nbytes):
    """Job kind 1: decoded bytes as 64-bit words written back, in write order."""
    steps = 8 * nbytes
    memory = forward(symbols, steps)
    bits = [0] * steps
    for t, length, _kind in windows(steps):
        trace = traceback(memory, t, length)
        keep = trace if _kind == "final" else trace[DEPTH:]
        for k, bit in keep:
            bits[k] = bit
    data = bits_to_bytes(bits)
    return data, bytes_to_words(data)


def bytes_to_words(data):
    words = [0] * ((len(data) + 7) // 8)
    for n, value in enumerate(data):
        words[n // 8] |= value << (8 * (n % 8))
    return words


def write_order(nbytes):
    """Word addresses in the order a full decode writes them."""
    steps = 8 * nbytes
    order = []
    for t, length, kind in windows(steps):
        if kind == "regular":
            half = (t - DEPTH - WINDOW) // 32
            if half & 1:
                order.append(half // 2)
        else:
            base = t - length
            for k in range(t - 1, base - 1, -1):
                if k % 64 == 0:
                    order.append(k // 64)
            if base % 64 == 32:
                order.append(base // 64)
    return order


# ---------------------------------------------------------------------------
# u_crc jobs
# ---------------------------------------------------------------------------
def symbols_to_bytes(symbols, nbytes):
    bits = [1 if value >= 0 else 0 for value in symbols[:8 * nbytes]]
    return bits_to_bytes(bits)


def crc_first_block(symbols):
    """u_crc kind 0: (pass, done_bytes)."""
    data = symbols_to_bytes(symbols, FIRST_BLOCK)
    crc = 0
    for value in data:
        crc = crc_byte(crc, value)
    length = frame_length(data[0])
    ok = crc == CRC_RESIDUE and data[0] >= 9 and length <= MAX_BYTES
    return ok, length


def crc_full_symbols(symbols, nbytes):
    """u_crc kind 1: (pass, done_bytes, written words)."""
    data = symbols_to_bytes(symbols, nbytes)
    return check_blocks(data), nbytes, bytes_to_words(data)


def crc_full_bytes(words, nbytes):
    """u_crc kind 2: job_bytes counts the tail byte; (pass, done_bytes)."""
    data = [(words[n // 8] >> (8 * (n % 8))) & 0xFF for n in range(nbytes - 1)]
    return check_blocks(data), nbytes - 1


# ---------------------------------------------------------------------------
# Frames for tests
# ---------------------------------------------------------------------------
def random_frame(rng, l_field=None, max_coded=MAX_BYTES):
    if l_field is None:
        while True:
            l_field = rng.randint(9, 255)
            if frame_length(l_field) + 1 <= max_coded:
                break
    body = [rng.randrange(256) for _ in range(l_field)]
    return build_frame(l_field, body)


def largest_l_field(limit):
    best = 9
    for l_field in range(9, 256):
        if frame_length(l_field) <= limit:
            best = l_field
    return best
