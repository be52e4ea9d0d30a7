#!/usr/bin/env python3
"""Rumba-MLD reference model"""

import math
import sys

METRIC_MAX = (1 << 20) - 1
RESIDUAL_CLIP = 1023
SLOTS = 12
CORDIC_ITERATIONS = 16
GUARD_BITS = 4
INTERNAL_BITS = 24
CONSTANT_BITS = 16
OUTPUT_SHIFT = CONSTANT_BITS + GUARD_BITS + 1

LEVELS = [2, 4, 8, 16]
ALPHA = [1 / math.sqrt(2), 1 / math.sqrt(10), 1 / math.sqrt(42), 1 / math.sqrt(170)]


def saturate(value, low, high):
    return max(low, min(high, value))


def round_half_away(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def check_internal(value):
    limit = 1 << (INTERNAL_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError("internal word out of range: %d" % value)
    return value


# CORDIC gain and output constants

def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def constants():
    gain = cordic_gain()
    scale = 1 << CONSTANT_BITS
    table = {
        "CS1": [round(scale * ALPHA[m] / gain ** 2) for m in range(4)],
        "CI1": [round(scale * ALPHA[min(m, 2)] / gain ** 2) for m in range(4)],
        "CI2": [round(scale * ALPHA[min(m, 2)] / gain ** 3) for m in range(4)],
        "CZ1": round(scale / gain ** 2),
        "CZ2": round(scale / gain ** 3),
    }
    return table


CONSTANTS = constants()


# Vectoring with followers

def vector(x, y, followers):
    followers = [list(pair) for pair in followers]
    if x < 0:
        x = -x
        y = -y
        for pair in followers:
            pair[0] = -pair[0]
            pair[1] = -pair[1]
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            for pair in followers:
                pair[0], pair[1] = pair[0] + (pair[1] >> i), pair[1] - (pair[0] >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            for pair in followers:
                pair[0], pair[1] = pair[0] - (pair[1] >> i), pair[1] + (pair[0] >> i)
        check_internal(x)
        check_internal(y)
        for pair in followers:
            check_internal(pair[0])
            check_internal(pair[1])
    return x, y, [tuple(pair) for pair in followers]


# Tone words

def unpack_tone(data):
    words = [signed16(data >> (16 * w)) for w in range(12)]
    return {
        "y0": (words[0], words[1]),
        "y1": (words[2], words[3]),
        "hs0": (words[4], words[5]),
        "hs1": (words[6], words[7]),
        "hi0": (words[8], words[9]),
        "hi1": (words[10], words[11]),
    }


def pack_tone(y0, y1, hs0, hs1, hi0, hi1):
    words = [y0[0], y0[1], y1[0], y1[1], hs0[0], hs0[1], hs1[0], hs1[1],
             hi0[0], hi0[1], hi1[0], hi1[1]]
    data = 0
    for w, value in enumerate(words):
        data |= (value & 0xFFFF) << (16 * w)
    return data


# QR preprocessor

def qr(tone, smod, imod):
    def guard(pair):
        return (pair[0] << GUARD_BITS, pair[1] << GUARD_BITS)

    hs0 = guard(tone["hs0"])
    hs1 = guard(tone["hs1"])
    hi0 = guard(tone["hi0"])
    hi1 = guard(tone["hi1"])
    y0 = guard(tone["y0"])
    y1 = guard(tone["y1"])

    # rotate each antenna's serving entry to the real axis
    a, _, (hi0, y0) = vector(hs0[0], hs0[1], [hi0, y0])
    b, _, (hi1, y1) = vector(hs1[0], hs1[1], [hi1, y1])

    # zero the second row of the serving column
    pairs = [(hi0[0], hi1[0]), (hi0[1], hi1[1]), (y0[0], y1[0]), (y0[1], y1[1])]
    r11, _, pairs = vector(a, b, pairs)
    r12 = (pairs[0][0], pairs[1][0])
    h22 = (pairs[0][1], pairs[1][1])
    z1 = (pairs[2][0], pairs[3][0])
    w2 = (pairs[2][1], pairs[3][1])

    # rotate the interferer's diagonal to the real axis
    r22, _, (z2,) = vector(h22[0], h22[1], [w2])

    table = CONSTANTS

    def scale_unsigned(value, constant):
        return saturate(round_half_away(value * constant, OUTPUT_SHIFT), 0, 65535)

    def scale_signed(value, constant):
        return saturate(round_half_away(value * constant, OUTPUT_SHIFT), -32768, 32767)

    return {
        "R11": scale_unsigned(r11, table["CS1"][smod]),
        "R22": scale_unsigned(r22, table["CI2"][imod]),
        "R12": (scale_signed(r12[0], table["CI1"][imod]), scale_signed(r12[1], table["CI1"][imod])),
        "Z1": (scale_signed(z1[0], table["CZ1"]), scale_signed(z1[1], table["CZ1"])),
        "Z2": (scale_signed(z2[0], table["CZ2"]), scale_signed(z2[1], table["CZ2"])),
    }


def pack_factor(factor):
    words = [factor["R11"], factor["R22"], factor["R12"][0], factor["R12"][1],
             factor["Z1"][0], factor["Z1"][1], factor["Z2"][0], factor["Z2"][1]]
    data = 0
    for w, value in enumerate(words):
        data |= (value & 0xFFFF) << (16 * w)
    return data


def unpack_factor(data):
    words = [(data >> (16 * w)) & 0xFFFF for w in range(8)]
    return {
        "R11": words[0],
        "R22": words[1],
        "R12": (signed16(words[2]), signed16(words[3])),
        "Z1": (signed16(words[4]), signed16(words[5])),
        "Z2": (signed16(words[6]), signed16(words[7])),
    }


# Lattice and Gray mapping

def level_value(k, levels):
    return 2 * k - (levels - 1)


def slice_level(z, r, levels):
    return sum(1 for j in range(levels - 1) if z >= r * (2 * j - levels + 2))


def gray_bits(value, bits):
    """Bits of one dimension, first bit first, for an odd level value."""
    sign = 0 if value > 0 else 1
    magnitude = abs(value)
    result = [sign]
    for n in range(bits, 1, -1):
        # mag_n = 2^(n-1) - (1 - 2 b) * mag_(n-1)
        half = 1 << (n - 1)
        if magnitude < half:
            result.append(0)
            magnitude = half - magnitude
        else:
            result.append(1)
            magnitude = magnitude - half
    return result


_BITS_TABLE = {}


def level_bits(levels):
    """Gray bits of every level index of one dimension, cached."""
    if levels not in _BITS_TABLE:
        bits = levels.bit_length() - 1
        _BITS_TABLE[levels] = [gray_bits(level_value(k, levels), bits) for k in range(levels)]
    return _BITS_TABLE[levels]


def square(residual):
    clipped = saturate(residual, -RESIDUAL_CLIP, RESIDUAL_CLIP)
    return clipped * clipped


# Candidate slots

def candidate_slots(factor, imod):
    levels = LEVELS[min(imod, 2)]
    r22 = factor["R22"]
    z2 = factor["Z2"]
    k_i = slice_level(z2[0], r22, levels)
    k_q = slice_level(z2[1], r22, levels)
    up = z2[0] - r22 * level_value(k_i, levels) >= 0
    if levels >= 4:
        w_i = saturate(k_i - 1 if up else k_i - 2, 0, levels - 4)
        w_q = saturate(k_q - 1, 0, levels - 3)
    else:
        w_i = 0
        w_q = 0
    width_i = min(4, levels)
    width_q = min(3, levels)
    sliced = (k_i - w_i, k_q - w_q)
    sliced_slot = 4 * sliced[1] + sliced[0]
    slots = []
    for j in range(SLOTS):
        position = (j % 4, j // 4)
        if j == 0:
            position = sliced
        elif j == sliced_slot:
            position = (0, 0)
        if position[0] < width_i and position[1] < width_q:
            slots.append((level_value(w_i + position[0], levels), level_value(w_q + position[1], levels)))
        else:
            slots.append(None)
    return slots


# Metrics of one slot

def slot_metrics(factor, smod, radius, slot, candidate):
    bits_per_dim = smod + 1
    serving_bits = 2 * bits_per_dim
    if candidate is None:
        return [METRIC_MAX] * serving_bits, [METRIC_MAX] * serving_bits

    r22 = factor["R22"]
    z2 = factor["Z2"]
    partial = min(square(z2[0] - r22 * candidate[0]) + square(z2[1] - r22 * candidate[1]), METRIC_MAX)
    if slot != 0 and partial > radius:
        return [METRIC_MAX] * serving_bits, [METRIC_MAX] * serving_bits

    r11 = factor["R11"]
    r12 = factor["R12"]
    z1 = factor["Z1"]
    residual = (z1[0] - (r12[0] * candidate[0] - r12[1] * candidate[1]),
                z1[1] - (r12[0] * candidate[1] + r12[1] * candidate[0]))
    levels = LEVELS[smod]

    best = []
    best_bits = []
    counters = []
    for d in range(2):
        k = slice_level(residual[d], r11, levels)
        best.append(square(residual[d] - r11 * level_value(k, levels)))
        table = level_bits(levels)
        bits = table[k]
        best_bits.append(bits)
        distances = [square(residual[d] - r11 * level_value(other, levels)) for other in range(levels)]
        dim_counters = []
        for m in range(bits_per_dim):
            dim_counters.append(min(distances[other] for other in range(levels) if table[other][m] != bits[m]))
        counters.append(dim_counters)

    total = min(partial + best[0] + best[1], METRIC_MAX)
    m0 = []
    m1 = []
    for b in range(serving_bits):
        d = b % 2
        m = b // 2
        other = best[1 - d]
        counter = min(partial + counters[d][m] + other, METRIC_MAX)
        if best_bits[d][m] == 0:
            m0.append(total)
            m1.append(counter)
        else:
            m0.append(counter)
            m1.append(total)
    return m0, m1


# Demapper of one tone

def demap(factor, cfg):
    smod = cfg["smod"]
    imod = cfg["imod"]
    serving_bits = 2 * (smod + 1)
    best0 = [METRIC_MAX] * serving_bits
    best1 = [METRIC_MAX] * serving_bits
    for slot, candidate in enumerate(candidate_slots(factor, imod)):
        m0, m1 = slot_metrics(factor, smod, cfg["radius"], slot, candidate)
        best0 = [min(a, b) for a, b in zip(best0, m0)]
        best1 = [min(a, b) for a, b in zip(best1, m1)]
    llrs = []
    for b in range(serving_bits):
        difference = best1[b] - best0[b]
        llrs.append(saturate(round_half_away(difference, cfg["shift"]), -127, 127))
    if imod == 3:
        return 0, llrs
    data = 0
    for b, value in enumerate(llrs):
        data |= (value & 0xFF) << (8 * b)
    return data, llrs


def tone_llr(data, cfg):
    """LLR beat (64-bit) of one 192-bit tone under a configuration."""
    factor = qr(unpack_tone(data), cfg["smod"], min(cfg["imod"], 2))
    beat, _ = demap(factor, cfg)
    return beat


# Configuration words

def cfg_from_register(value):
    return {
        "smod": value & 0x3,
        "imod": (value >> 4) & 0x3,
        "shift": (value >> 8) & 0x7,
        "radius": (value >> 12) & 0xFFFFF,
    }


def register_from_cfg(smod, imod, shift, radius):
    return (smod & 0x3) | ((imod & 0x3) << 4) | ((shift & 0x7) << 8) | ((radius & 0xFFFFF) << 12)


SET_RESET_VALUE = 0xFFFFF000


# Stream of segments

def run_stream(events):
    """Expected beats for a list of ('set', k, value) and ('tone', set, last, data) events.

    A segment copies its set at its first tone and keeps the copy to its tone_last.
    """
    sets = [SET_RESET_VALUE] * 4
    segment_cfg = None
    beats = []
    for event in events:
        if event[0] == "set":
            sets[event[1]] = event[2]
            continue
        _, set_index, last, data = event
        if segment_cfg is None:
            segment_cfg = cfg_from_register(sets[set_index])
        beats.append((last, tone_llr(data, segment_cfg)))
        if last:
            segment_cfg = None
    return beats


def main(argv):
    if "--constants" in argv:
        print("K = %.12f" % cordic_gain())
        for name, value in CONSTANTS.items():
            print(name, value)
        return 0
    print("usage: mld_model.py --constants")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
