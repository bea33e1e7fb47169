#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_decoder.py : self-test of the decoder reference model
# ---------------------------------------------------------------------------
import random
import sys

import decoder as dec

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)


# ---------------------------------------------------------------------------
# CRC and frame format
# ---------------------------------------------------------------------------
def test_crc():
    check(dec.crc16(list(b"123456789")) == 0xC2B7, "CRC-16/EN-13757 check value")
    rng = random.Random(1)
    for _ in range(50):
        data = [rng.randrange(256) for _ in range(rng.randint(1, 16))]
        crc = dec.crc16(data)
        residue = 0
        for value in data + [crc >> 8, crc & 0xFF]:
            residue = dec.crc_byte(residue, value)
        check(residue == dec.CRC_RESIDUE, "residue of a block with its CRC")
        bits = [rng.randrange(2) for _ in range(dec.HEADER_BITS)]
        check(dec.header_trial_reverse_crc(bits) == dec.crc_bits(bits), "reverse-order CRC")


def test_frames():
    rng = random.Random(2)
    for l_field in range(9, 256):
        frame = dec.random_frame(rng, l_field)
        check(len(frame) == dec.frame_length(l_field), "frame length rule")
        check(dec.check_blocks(frame), "block CRCs of a built frame")
        bad = list(frame)
        bad[rng.randrange(len(bad))] ^= 1 << rng.randrange(8)
        check(not dec.check_blocks(bad), "one flipped bit fails")
    check(dec.frame_length(9) == 12, "L = 9 is the first block alone")
    check(dec.largest_l_field(255) == 224 and dec.frame_length(224) == 255, "largest coded frame")
    check(dec.frame_length(225) == 256, "next L field too long for a coded frame")


# ---------------------------------------------------------------------------
# Viterbi
# ---------------------------------------------------------------------------
def test_modulo_bound():
    """True metrics beside the 9-bit ones: spread bound and equal decisions."""
    rng = random.Random(3)
    worst = 0
    for trial in range(30):
        steps = 40
        if trial < 10:
            symbols = [rng.choice([-8, 7]) for _ in range(2 * steps)]
        else:
            code = dec.encode([rng.randrange(2) for _ in range(steps)])
            symbols = dec.noisy_symbols(code, 1.2, rng)
        true = [0] + [dec.METRIC_INIT] * 63
        wrapped = list(true)
        for k in range(steps):
            bm = dec.branch_metrics(symbols[2 * k], symbols[2 * k + 1])
            new_true = [0] * 64
            for j in range(32):
                lab = dec.label(j)
                for target, bm0, bm1 in ((j, bm[lab], bm[3 - lab]), (j + 32, bm[3 - lab], bm[lab])):
                    c0 = true[2 * j] + bm0
                    c1 = true[2 * j + 1] + bm1
                    worst = max(worst, abs(c1 - c0))
                    new_true[target] = min(c0, c1) if c1 < c0 else c0
            wrapped, _words = dec.forward_step(wrapped, symbols[2 * k], symbols[2 * k + 1], False)
            true = new_true
            check(all(w == t % dec.METRIC_MOD for w, t in zip(wrapped, true)), "modulo metrics")
    check(worst < dec.METRIC_MOD // 2, "candidate difference below 256 (%d)" % worst)


def test_search_steps():
    """Six zero-metric steps lead the traceback to a best state."""
    rng = random.Random(8)
    for _ in range(20):
        symbols = [rng.randint(-8, 7) for _ in range(256)]
        metrics = [0] * 64
        for k in range(122):
            metrics, _words = dec.forward_step(metrics, symbols[2 * k], symbols[2 * k + 1], k == 0)
        memory = dec.forward(symbols, 128, dec.HEADER_SEARCH)
        state = 0
        for k in range(127, 121, -1):
            state = ((state << 1) & 63) | dec.decision(memory[k], state)
        reference = metrics[0]
        spread = [(value - reference + 256) % 512 for value in metrics]
        check(spread[state] == min(spread), "search steps reach a best state")


def test_clean_frames():
    rng = random.Random(4)
    for l_field in (9, 10, 25, 26, 100, 224):
        frame = dec.random_frame(rng, l_field)
        symbols = dec.hard_symbols(dec.coded_frame(frame)) + [0] * 256
        ok, nbytes, _bits = dec.header_trial(symbols)
        check(ok and nbytes == len(frame) + 1, "header trial of a clean frame L=%d" % l_field)
        coded_bytes = len(frame) + 1
        data, words = dec.full_decode(symbols, coded_bytes)
        check(data == frame + [0], "full decode of a clean frame L=%d" % l_field)
        order = dec.write_order(coded_bytes)
        check(sorted(order) == list(range(len(words))), "every word written once L=%d" % l_field)
        ok2, length2 = dec.crc_full_bytes(words, coded_bytes)
        check(ok2 and length2 == len(frame), "u_crc kind 2 on decoded words")


def test_noisy_frames():
    rng = random.Random(5)
    bit_errors = 0
    raw_errors = 0
    total = 0
    for _ in range(20):
        frame = dec.random_frame(rng, 120)
        code = dec.coded_frame(frame)
        symbols = dec.noisy_symbols(code, 0.6, rng)
        data, _words = dec.full_decode(symbols, len(frame) + 1)
        sent = dec.bytes_to_bits(frame + [0])
        got = dec.bytes_to_bits(data)
        bit_errors += sum(a != b for a, b in zip(sent, got))
        raw_errors += sum((s >= 0) != bool(c) for s, c in zip(symbols, code))
        total += len(sent)
    check(raw_errors > 100, "channel makes errors (%d)" % raw_errors)
    check(bit_errors * 20 < raw_errors, "decoder corrects (%d after, %d before)" % (bit_errors, raw_errors))


def test_length_rule():
    rng = random.Random(6)
    frame = dec.random_frame(rng, 225)
    symbols = dec.hard_symbols(dec.coded_frame(frame[:12]))
    ok, nbytes, _bits = dec.header_trial(symbols + [0] * 256)
    check(not ok and nbytes == 257, "coded frame over 256 bytes fails")
    frame = dec.build_frame(8, [1] * 8)
    symbols = dec.hard_symbols(dec.coded_frame(frame))
    ok, _nbytes, _bits = dec.header_trial(symbols + [0] * 256)
    check(not ok, "L below 9 fails")


def test_crc_unit():
    rng = random.Random(7)
    for l_field in (9, 40, 225):
        frame = dec.random_frame(rng, l_field)
        symbols = dec.hard_symbols(dec.bytes_to_bits(frame))
        ok, length = dec.crc_first_block(symbols + [0] * 96)
        check(ok and length == len(frame), "u_crc kind 0 L=%d" % l_field)
        ok, length, words = dec.crc_full_symbols(symbols, len(frame))
        check(ok and words == dec.bytes_to_words(frame), "u_crc kind 1 L=%d" % l_field)
    frame = dec.random_frame(rng, 226)
    symbols = dec.hard_symbols(dec.bytes_to_bits(frame[:12]))
    ok, length = dec.crc_first_block(symbols)
    check(not ok and length == 257, "uncoded frame over 256 bytes fails")


def main():
    for test in (test_crc, test_frames, test_modulo_bound, test_search_steps, test_clean_frames,
                 test_noisy_frames, test_length_rule, test_crc_unit):
        before = len(failures)
        test()
        print("%-22s %s" % (test.__name__, "pass" if len(failures) == before else "FAIL"))
    for text in failures:
        print("failed:", text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
