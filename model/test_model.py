#!/usr/bin/env python3
"""Reference model self-tests"""

import cmath
import math
import random
import sys

import mld_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def constellation(levels):
    return [model.level_value(k, levels) for k in range(levels)]


def symbol_bits(value_i, value_q, levels):
    bits_per_dim = levels.bit_length() - 1
    table = model.level_bits(levels)
    bits_i = table[(value_i + levels - 1) // 2]
    bits_q = table[(value_q + levels - 1) // 2]
    result = []
    for m in range(bits_per_dim):
        result.append(bits_i[m])
        result.append(bits_q[m])
    return result


# Check the Gray mapping against the 38.211 formula for 16-QAM and 64-QAM

def test_gray_mapping():
    print("gray mapping")
    for b0 in range(2):
        for b2 in range(2):
            value = (1 - 2 * b0) * (2 - (1 - 2 * b2))
            check(model.gray_bits(value, 2) == [b0, b2], "16-QAM bits of %d" % value)
    for b0 in range(2):
        for b2 in range(2):
            for b4 in range(2):
                value = (1 - 2 * b0) * (4 - (1 - 2 * b2) * (2 - (1 - 2 * b4)))
                check(model.gray_bits(value, 3) == [b0, b2, b4], "64-QAM bits of %d" % value)
    for levels in model.LEVELS:
        table = model.level_bits(levels)
        for k in range(levels - 1):
            changed = sum(a != b for a, b in zip(table[k], table[k + 1]))
            check(changed == 1, "neighbours differ in one bit, M=%d k=%d" % (levels, k))


# Check rounding, saturation and slicing rules

def test_arithmetic():
    print("rounding and slicing")
    check(model.round_half_away(3, 1) == 2, "3/2 rounds to 2")
    check(model.round_half_away(-3, 1) == -2, "-3/2 rounds to -2")
    check(model.round_half_away(-5, 2) == -1, "-5/4 rounds to -1")
    check(model.round_half_away(-6, 2) == -2, "-6/4 rounds to -2")
    check(model.round_half_away(7, 0) == 7, "shift 0 keeps the value")
    check(model.square(5000) == 1023 * 1023, "residual clipped before squaring")
    check(model.slice_level(0, 100, 4) == 2, "a tie slices upward")
    check(model.slice_level(-1, 100, 4) == 1, "just below zero")
    check(model.slice_level(10 ** 6, 100, 16) == 15, "top level")
    check(model.slice_level(5, 0, 8) == 7, "zero diagonal, positive")
    check(model.slice_level(-5, 0, 8) == 0, "zero diagonal, negative")


# Check that the QR keeps its words in range on extreme tones

def test_extremes():
    print("extreme tones")
    full = (-32768, -32768)
    tones = [
        model.pack_tone(full, full, full, full, full, full),
        model.pack_tone((32767, 32767), (32767, 32767), (32767, 32767), (32767, 32767), (32767, 32767), (32767, 32767)),
        model.pack_tone((1000, 0), (0, 0), (0, 0), (0, 0), (500, 0), (0, 0)),
        model.pack_tone((0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)),
    ]
    for data in tones:
        for smod in range(4):
            for imod in range(3):
                factor = model.qr(model.unpack_tone(data), smod, imod)
                check(0 <= factor["R11"] <= 65535 and 0 <= factor["R22"] <= 65535, "diagonal in range")
                for key in ("R12", "Z1", "Z2"):
                    for part in factor[key]:
                        check(-32768 <= part <= 32767, "%s in range" % key)
                for shift in range(8):
                    cfg = {"smod": smod, "imod": imod, "shift": shift, "radius": 0}
                    model.demap(factor, cfg)


# Check that every tone keeps slot 0 and the window holds the sliced point

def test_slots():
    print("candidate slots")
    rng = random.Random(3)
    for _ in range(2000):
        imod = rng.randrange(3)
        factor = {"R22": rng.randrange(0, 4000), "Z2": (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))}
        slots = model.candidate_slots(factor, imod)
        levels = model.LEVELS[imod]
        sliced = (model.level_value(model.slice_level(factor["Z2"][0], factor["R22"], levels), levels),
                  model.level_value(model.slice_level(factor["Z2"][1], factor["R22"], levels), levels))
        check(slots[0] == sliced, "slot 0 is the sliced point")
        present = [s for s in slots if s is not None]
        check(len(present) == len(set(present)), "slots are distinct")
        check(len(present) == (4 if imod == 0 else 12), "slot count for imod %d" % imod)


# Compare LLR signs with a floating-point max-log demapper on clean tones

def float_llr_signs(hs, hi, y, smod, imod):
    levels_s = model.LEVELS[smod]
    levels_i = model.LEVELS[imod]
    alpha_s = model.ALPHA[smod]
    alpha_i = model.ALPHA[imod]
    bits = 2 * (smod + 1)
    best = [[math.inf, math.inf] for _ in range(bits)]
    for si in constellation(levels_s):
        for sq in constellation(levels_s):
            xs = complex(si, sq) * alpha_s
            labels = symbol_bits(si, sq, levels_s)
            for ii in constellation(levels_i):
                for iq in constellation(levels_i):
                    xi = complex(ii, iq) * alpha_i
                    metric = sum(abs(y[a] - hs[a] * xs - hi[a] * xi) ** 2 for a in range(2))
                    for b in range(bits):
                        if metric < best[b][labels[b]]:
                            best[b][labels[b]] = metric
    return [best[b][1] - best[b][0] for b in range(bits)]


def test_float_agreement():
    print("sign agreement with a floating-point max-log demapper")
    rng = random.Random(7)
    compared = 0
    for trial in range(240):
        smod = trial % 4
        imod = (trial // 4) % 3
        amplitude = 9000
        hs = [cmath.rect(rng.uniform(0.5, 1.0) * amplitude, rng.uniform(-math.pi, math.pi)) for _ in range(2)]
        hi = [cmath.rect(rng.uniform(0.2, 0.5) * amplitude, rng.uniform(-math.pi, math.pi)) for _ in range(2)]
        levels_s = model.LEVELS[smod]
        levels_i = model.LEVELS[imod]
        xs = complex(rng.choice(constellation(levels_s)), rng.choice(constellation(levels_s))) * model.ALPHA[smod]
        xi = complex(rng.choice(constellation(levels_i)), rng.choice(constellation(levels_i))) * model.ALPHA[imod]
        y = [hs[a] * xs + hi[a] * xi for a in range(2)]

        def word(value):
            return max(-32768, min(32767, int(round(value))))

        data = model.pack_tone((word(y[0].real), word(y[0].imag)), (word(y[1].real), word(y[1].imag)),
                               (word(hs[0].real), word(hs[0].imag)), (word(hs[1].real), word(hs[1].imag)),
                               (word(hi[0].real), word(hi[0].imag)), (word(hi[1].real), word(hi[1].imag)))
        reference = float_llr_signs(hs, hi, y, smod, imod)
        cfg = {"smod": smod, "imod": imod, "shift": 7, "radius": model.METRIC_MAX}
        _, llrs = model.demap(model.qr(model.unpack_tone(data), smod, imod), cfg)
        for b, value in enumerate(reference):
            if abs(value) < 1e-3 * amplitude ** 2:
                continue
            compared += 1
            check(llrs[b] != 0 and (llrs[b] > 0) == (value > 0),
                  "trial %d bit %d: model %d, float %.1f" % (trial, b, llrs[b], value))
    print("  compared %d bit signs" % compared)
    check(compared > 1000, "enough bits compared")


def main():
    test_gray_mapping()
    test_arithmetic()
    test_extremes()
    test_slots()
    test_float_agreement()
    if failures:
        print("%d passed, %d failed" % (0, len(failures)))
        return 1
    print("model tests: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
