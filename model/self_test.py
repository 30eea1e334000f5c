#!/usr/bin/env python3
"""Checks of the reference model against independent computations."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dmap_model import (  # noqa: E402
    BITS, CORDIC_ANGLE, COSINE, Config, Demapper, GOLD_PERIOD, GOLD_X, GOLD_Y, GOLD_Z, LABELS, MOD_16APSK,
    MOD_32APSK, MOD_8PSK, MOD_QPSK, RECIPROCAL, SINE, SNR_THRESHOLD, descramble, ring_points, rotation,
    scramble, snr_index,
)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def gold_sequence():
    # both m-sequences again, from 18-bit shift registers instead of the recurrences
    x_state = 1
    y_state = (1 << 18) - 1
    for i in range(4000):
        check((x_state & 1) == GOLD_X[i], "x(%d) differs from the shift register" % i)
        check((y_state & 1) == GOLD_Y[i], "y(%d) differs from the shift register" % i)
        x_new = ((x_state >> 7) ^ x_state) & 1
        y_new = ((y_state >> 10) ^ (y_state >> 7) ^ (y_state >> 5) ^ y_state) & 1
        x_state = (x_state >> 1) | (x_new << 17)
        y_state = (y_state >> 1) | (y_new << 17)
    # maximal length: every non-zero state once per period, so 2^17 ones
    check(sum(GOLD_X[:GOLD_PERIOD]) == 1 << 17, "x is not an m-sequence")
    check(sum(GOLD_Y[:GOLD_PERIOD]) == 1 << 17, "y is not an m-sequence")
    check(GOLD_X[GOLD_PERIOD:GOLD_PERIOD + 18] == GOLD_X[:18], "x period")
    check(all(rotation(i) == 2 * GOLD_Z[(i + 131072) % GOLD_PERIOD] + GOLD_Z[i] for i in range(1000)), "R(i)")
    counts = [0] * 4
    for i in range(100000):
        counts[rotation(i)] += 1
    check(all(20000 < c < 30000 for c in counts), "rotations are not balanced: %s" % counts)
    for r in range(4):
        for i, q in ((5, -7), (-2047, 2047), (2047, -2047)):
            check(descramble(*scramble(i, q, r), r) == (i, q), "scramble and descramble disagree")
    check(descramble(-2048, 0, 2) == (2048, 0), "-(-2048) must stay exact")
    print("gold: R(0..15) =", [rotation(i) for i in range(16)])


def tables():
    check(RECIPROCAL[0] == 1020 and RECIPROCAL[127] == 513, "reciprocal table ends")
    # round(2^17 / 200.5) is 654; the specification's worked example quotes 653 (the floor)
    check(RECIPROCAL[72] == 654, "reciprocal of index 72")
    check([round(math.atan(2 ** -i) * 12288 / (2 * math.pi)) for i in range(12)] == CORDIC_ANGLE, "CORDIC angles")
    check(COSINE[0] == 16384 and SINE[192] == 16384 and COSINE[384] == -16384, "sine table")
    check(all(a < b for a, b in zip(SNR_THRESHOLD[1:], SNR_THRESHOLD[2:])), "thresholds increase")


def point_estimate():
    demapper = Demapper(Config())
    # the specification's example: W = 200 divides by about 200.7
    for si in (200 * 300, -200 * 1234, 200 * 2047):
        x, _ = demapper.estimate(si, 0, 200)
        check(x == (si * 654) >> 17, "point estimate for W = 200")
    for w in range(1, 2048, 7):
        x, y = demapper.estimate(w * 1000, -w * 555, w)
        # the reciprocal of the interval's middle is within 0.4% of 1 / W
        check(abs(x - 1000) <= 5 and abs(y + 555) <= 4, "point estimate for W = %d: %d %d" % (w, x, y))


def float_llrs(config, x, y, gain):
    rings = ring_points(config)
    distances = []
    for ring, points in enumerate(rings):
        for k, (px, py) in enumerate(points):
            distances.append(((x - px) ** 2 + (y - py) ** 2, LABELS[config.modulation][ring][k]))
    bits = BITS[config.modulation]
    result = []
    for b in range(bits):
        shift = bits - 1 - b
        zero = min(d for d, label in distances if not (label >> shift) & 1)
        one = min(d for d, label in distances if (label >> shift) & 1)
        result.append((one - zero) * gain / 2 ** 28)
    return result


def dvb_s2_labels():
    # bit labels by angle in degrees, read off the QPSK and 8PSK bit-mapping figures of EN 302 307
    figures = {
        MOD_QPSK: {45: 0b00, 135: 0b10, 225: 0b11, 315: 0b01},
        MOD_8PSK: {45: 0b000, 90: 0b100, 135: 0b110, 180: 0b010, 225: 0b011, 270: 0b111, 315: 0b101,
                   0: 0b001},
    }
    default_phase = Config().phase[0]
    check(default_phase * 360 % 768 == 0 and default_phase * 360 // 768 == 45, "default offset is not 45 degrees")
    for modulation, figure in figures.items():
        count = len(LABELS[modulation][0])
        want = [figure[(45 + k * 360 // count) % 360] for k in range(count)]
        check(LABELS[modulation][0] == want, "%d: labels %s, the standard gives %s" % (
            modulation, LABELS[modulation][0], want))
        for k in range(count):
            step = want[k] ^ want[(k + 1) % count]
            check(step & (step - 1) == 0, "%d: neighbours %d and %d differ in more than one bit" % (
                modulation, k, (k + 1) % count))
    print("labels: QPSK %s, 8PSK %s" % (LABELS[MOD_QPSK][0], LABELS[MOD_8PSK][0]))


def llr_signs():
    rng = random.Random(7)
    for modulation in (MOD_QPSK, MOD_8PSK, MOD_16APSK, MOD_32APSK):
        config = Config(modulation=modulation, llr_scale=255)
        demapper = Demapper(config)
        rings = ring_points(config)
        agree = 0
        total = 0
        for trial in range(3000):
            ring = rng.randrange(len(rings))
            k = rng.randrange(len(rings[ring]))
            px, py = rings[ring][k]
            label = LABELS[modulation][ring][k]
            weight = rng.randint(60, 255)
            x = px + rng.gauss(0, 15)
            y = py + rng.gauss(0, 15)
            si = int(round(x * weight))
            sq = int(round(y * weight))
            llrs = demapper.llrs(si, sq, weight)
            ex, ey = demapper.estimate(si, sq, weight)
            reference = float_llrs(config, ex, ey, weight * config.llr_scale)
            bits = BITS[modulation]
            for b in range(bits):
                bit = (label >> (bits - 1 - b)) & 1
                if abs(reference[b]) >= 1.5:
                    check((llrs[b] > 0) == (bit == 0),
                          "%d: sign of bit %d for point %d/%d: %s" % (modulation, b, ring, k, llrs))
                want = max(-31, min(31, math.floor(reference[b])))
                total += 1
                agree += int(want == llrs[b])
            check(all(v == 0 for v in llrs[bits:]), "unused LLRs must be 0")
        print("llr: %-6s signs agree with the label, %.1f%% equal to the all-points max-log" % (
            ["QPSK", "8PSK", "16APSK", "32APSK"][modulation], 100.0 * agree / total))
        check(agree / total > 0.9, "too few LLRs equal to the all-points max-log")


def weight_scaling():
    config = Config(modulation=MOD_QPSK, llr_scale=100)
    demapper = Demapper(config)
    for x, y in ((250, 300), (-300, 270), (283, -283)):
        strong = demapper.llrs(x * 200, y * 200, 200)
        weak = demapper.llrs(x * 20, y * 20, 20)
        for s, w in zip(strong[:2], weak[:2]):
            check(abs(s - 10 * w) <= 10, "weight 200 against 20: %s %s" % (strong, weak))
        print("weights: LLRs at weight 200 %s, at weight 20 %s" % (strong[:2], weak[:2]))


def snr():
    rng = random.Random(3)
    amplitude = 283
    for snr_db in (-8.0, -3.0, 0.0, 4.0, 10.0, 16.0, 20.0):
        sigma = amplitude / math.sqrt(10 ** (snr_db / 10))
        results = []
        for trial in range(40):
            pilots = [(amplitude + rng.gauss(0, sigma), amplitude + rng.gauss(0, sigma)) for _ in range(36)]
            pilots = [(int(round(i)), int(round(q))) for i, q in pilots]
            s = sum(i + q for i, q in pilots)
            p = sum(i * i + q * q for i, q in pilots)
            results.append(snr_index(s, p))
        mean = sum(results) / len(results)
        expected = 2 * (snr_db + 10.25)
        print("snr: %5.1f dB gives index %.1f (about %.1f expected)" % (snr_db, mean, expected))
        check(abs(mean - expected) < 3.0, "SNR index at %.1f dB" % snr_db)
    check(snr_index(36 * 2 * 283, 36 * 2 * 283 * 283) == 63, "a noiseless block gives index 63")


if __name__ == "__main__":
    gold_sequence()
    tables()
    dvb_s2_labels()
    point_estimate()
    llr_signs()
    weight_scaling()
    snr()
    print("%d failures" % len(failures))
    sys.exit(1 if failures else 0)
