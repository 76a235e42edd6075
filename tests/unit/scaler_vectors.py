#!/usr/bin/env python3
"""Write the stimulus and expected results for the scaler bench."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import nce  # noqa: E402

GAIN_MIN = -4096
GAIN_MAX = 4095
FORMATS = (nce.FORMAT_INT16, nce.FORMAT_INT32, nce.FORMAT_FP32, nce.FORMAT_RESERVED)

FLOAT_SPECIALS = (
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807fffff, 0x00400000,  # denormals
    0x7f800000, 0xff800000,              # infinities
    0x7fc00000, 0xffc00000, 0x7f800001,  # NaNs
    0x7f7fffff, 0xff7fffff,              # largest finite
    0x00800000, 0x80800000,              # smallest normal
    0x3f800000, 0xbf800000,              # 1.0 and -1.0
)

INTEGER_SPECIALS = (
    0x00000000, 0x00000001, 0xffffffff, 0x7fffffff, 0x80000000, 0x80000001,
    0x00007fff, 0x00008000, 0xffff8000, 0x0000ffff, 0x12340000, 0xabcd8000,
)


def gain_fields(fmt, gain):
    """The per-block decode of the gain that the slice hands the scaler, as
    stimulus bits 186:146: radix-4 Booth digits of M[f], the constant rows
    for non-negative and negative integer samples, and the right-shift base."""
    whole = gain >> 4
    multiplier = nce.MULTIPLIER[gain & 15]
    one = two = negative = 0
    padded = multiplier << 1
    for digit in range(5):
        bits = (padded >> (2 * digit)) & 7
        value = -2 * (bits >> 2) + (bits >> 1 & 1) + (bits & 1)
        one |= int(abs(value) == 1) << digit
        two |= int(abs(value) == 2) << digit
        negative |= int(value < 0) << digit
    assert negative < 16
    constant = sum(1 << (2 * digit) for digit in range(4) if negative >> digit & 1)
    # right shift of P, with 14 zero bits appended, that gives P * 2^k
    shift = ((172 if fmt == nce.FORMAT_FP32 else 22) - whole) & 0x3ff
    return ((shift << 31) | ((constant + multiplier) << 21) | (constant << 14)
            | (negative << 10) | (two << 5) | one)


def random_integer(rng, fmt, gain):
    """A lane whose magnitude is near the scaled range for this gain, or anywhere."""
    top = 16 if fmt == nce.FORMAT_INT16 else 32
    if rng.random() < 0.5:
        length = rng.randint(0, top)
    else:
        # bit length that lands near 2^23 after a shift of k = i - 8
        length = max(0, min(top, 23 - ((gain >> 4) - 8) + rng.randint(-3, 2)))
    magnitude = rng.getrandbits(length) | (1 << (length - 1)) if length else 0
    if rng.random() < 0.5:
        magnitude = -magnitude
    magnitude = max(-(1 << (top - 1)), min((1 << (top - 1)) - 1, magnitude))
    lane = magnitude & ((1 << top) - 1)
    if top == 16:
        # the upper half of an int16 lane must be ignored
        lane |= rng.getrandbits(16) << 16
    return lane


def random_float(rng, gain):
    roll = rng.random()
    if roll < 0.05:
        return rng.choice(FLOAT_SPECIALS)
    if roll < 0.45:
        exponent = rng.randint(0, 255)
    else:
        # exponent that lands near 2^23 after a shift of k = e - 158 + i
        exponent = max(1, min(254, 158 - (gain >> 4) + rng.randint(-30, 8)))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_lane(rng, fmt, gain):
    if fmt == nce.FORMAT_FP32:
        return random_float(rng, gain)
    if rng.random() < 0.03:
        return rng.choice(INTEGER_SPECIALS)
    return random_integer(rng, fmt, gain)


def tie_lane(rng, fmt, gain):
    """An integer lane whose scaled value lies exactly halfway between two integers, or None."""
    top = 16 if fmt == nce.FORMAT_INT16 else 32
    right = 8 - (gain >> 4)
    multiplier = nce.MULTIPLIER[gain & 15]
    twos = (multiplier & -multiplier).bit_length() - 1
    if right < 1 or twos > right - 1:
        return None

    # value * M = 2^(right-1) modulo 2^right
    modulus = 1 << (right - twos)
    base = (1 << (right - 1 - twos)) * pow(multiplier >> twos, -1, modulus) % modulus
    limit = (1 << (top - 1)) - 1
    if base > limit:
        return None
    value = base + modulus * rng.randint(0, (limit - base) // modulus)
    if rng.random() < 0.5:
        value = -value
    lane = value & ((1 << top) - 1)

    negative, product, shift = nce.scale_terms(lane, fmt, gain)
    assert product % (1 << -shift) == 1 << (-shift - 1)
    return lane


def mutated_sample(lane, fmt, gain):
    """Scaling with truncation instead of rounding, for the bench's own check."""
    negative, product, shift = nce.scale_terms(lane, fmt, gain)
    if product is None or shift >= 0:
        return nce.scale_sample(lane, fmt, gain)
    magnitude = min(product >> -shift, nce.FULL_SCALE)
    return -magnitude if negative else magnitude


def groups(rng):
    """Yield (format, gain, lanes) for every format and every gain, then special cases."""
    for gain in range(GAIN_MIN, GAIN_MAX + 1):
        for fmt in FORMATS:
            for _ in range(2):
                yield fmt, gain, [random_lane(rng, fmt, gain) for _ in range(4)]

    for fmt in FORMATS:
        specials = FLOAT_SPECIALS if fmt == nce.FORMAT_FP32 else INTEGER_SPECIALS
        for gain in (GAIN_MIN, -129, -128, 0, 1, 15, 16, 127, 128, 160, 255, 256, 1024, GAIN_MAX):
            for start in range(0, len(specials), 4):
                lanes = list(specials[start:start + 4])
                lanes += [0] * (4 - len(lanes))
                yield fmt, gain, lanes

    for _ in range(4000):
        fmt = rng.choice((nce.FORMAT_INT16, nce.FORMAT_INT32))
        top = 16 if fmt == nce.FORMAT_INT16 else 32
        gain = rng.randint(16 * (7 - top), 127)
        lanes = [tie_lane(rng, fmt, gain) for _ in range(4)]
        if all(lane is not None for lane in lanes):
            yield fmt, gain, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    stimulus = []
    expected = []
    mutated = []
    group_count = 0
    position = 0
    for fmt, gain, lanes in groups(rng):
        # idle cycles between groups
        while rng.random() < 0.1:
            data = rng.getrandbits(128)
            stimulus.append((rng.getrandbits(41) << 146) | (0 << 145) | (rng.getrandbits(2) << 141)
                            | (rng.getrandbits(13) << 128) | data)
            expected.append(0)
            mutated.append(0)

        first = position == 0
        last = position == 63
        position = (position + 1) % 64
        data = 0
        for member, lane in enumerate(lanes):
            data |= lane << (32 * member)
        stimulus.append((gain_fields(fmt, gain) << 146) | (1 << 145) | (int(first) << 144)
                        | (int(last) << 143) | (fmt << 141) | ((gain & 0x1fff) << 128) | data)

        peak, zero = nce.block_peak(lanes, fmt)
        for values, table in ((nce.scale_block(lanes, fmt, gain), expected),
                              ([mutated_sample(lane, fmt, gain) for lane in lanes], mutated)):
            word = (int(not zero) << 105) | ((peak & 0x1ff) << 96)
            for member, value in enumerate(values):
                word |= (value & 0xffffff) << (24 * member)
            table.append(word)
        group_count += 1

    (args.out / "scaler_stimulus.hex").write_text("".join(f"{word:047x}\n" for word in stimulus))
    (args.out / "scaler_expected.hex").write_text("".join(f"{word:027x}\n" for word in expected))
    (args.out / "scaler_mutated.hex").write_text("".join(f"{word:027x}\n" for word in mutated))
    (args.out / "scaler_count.hex").write_text(f"{len(stimulus):08x}\n")
    differing = sum(1 for good, bad in zip(expected, mutated) if good != bad)
    print(f"scaler_vectors: {len(stimulus)} cycles, {group_count} groups, "
          f"{differing} groups differ under truncation")


if __name__ == "__main__":
    main()
