"""Unit tests of the Scheelite-NCE reference model."""

import functools
import math
import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nce  # noqa: E402

FULL = nce.FULL_SCALE
FORMATS = (nce.FORMAT_INT16, nce.FORMAT_INT32, nce.FORMAT_FP32, nce.FORMAT_RESERVED)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def u32(value):
    return value & 0xFFFFFFFF


FP32_SPECIALS = {
    "zero": 0x00000000,
    "negative zero": 0x80000000,
    "quiet NaN": 0x7FC00000,
    "negative NaN": 0xFFC00000,
    "signalling NaN": 0x7F800001,
    "infinity": 0x7F800000,
    "negative infinity": 0xFF800000,
    "smallest denormal": 0x00000001,
    "largest negative denormal": 0x807FFFFF,
    "smallest normal": 0x00800000,
    "largest normal": 0x7F7FFFFF,
    "negative largest normal": 0xFF7FFFFF,
}


def block_sets(fmt):
    rng = random.Random(1000 + fmt)
    sets = {"zeros": [0] * 256}
    if fmt == nce.FORMAT_FP32:
        sets["ramp"] = [fp32(0.25 * i - 32.0) for i in range(256)]
        sets["full scale"] = [fp32(3.0e38 if i % 2 else -3.0e38) for i in range(256)]
        sets["random"] = [fp32(rng.gauss(0.0, 1.0) * 2.0 ** rng.randint(-20, 20))
                          for _ in range(256)]
        sets["random bits"] = [rng.getrandbits(32) for _ in range(256)]
        specials = list(FP32_SPECIALS.values())
        sets["specials"] = [specials[i % len(specials)] for i in range(256)]
    else:
        top = 32767 if fmt == nce.FORMAT_INT16 else 2 ** 31 - 1
        bottom = -top - 1
        sets["ramp"] = [u32(bottom + i * (top // 128)) for i in range(256)]
        sets["full scale"] = [u32(top if i % 2 else bottom) for i in range(256)]
        sets["random"] = [u32(rng.randint(bottom, top)) for _ in range(256)]
        sets["random bits"] = [rng.getrandbits(32) for _ in range(256)]
    return sets


def gains(fmt):
    if fmt == nce.FORMAT_FP32:
        return (-4096, -100, 0, 160, 300, 4095)
    return (-4096, -200, -64, 0, 4095)


class Scaling(unittest.TestCase):

    def test_multiplier_table(self):
        self.assertEqual(list(nce.MULTIPLIER),
                         [round(256 * 2 ** (f / 16)) for f in range(16)])

    def test_worked_example_int16(self):
        negative, product, shift = nce.scale_terms(u32(-3), nce.FORMAT_INT16, 24)
        self.assertEqual((negative, product, shift), (True, 1086, -7))
        self.assertEqual(nce.scale_sample(u32(-3), nce.FORMAT_INT16, 24), -8)

    def test_worked_example_fp32(self):
        self.assertEqual(nce.scale_sample(fp32(1.0), nce.FORMAT_FP32, 160), 1024)

    def test_int16_uses_low_half(self):
        self.assertEqual(nce.scale_sample(0x0000FFFD, nce.FORMAT_INT16, 24), -8)
        self.assertEqual(nce.scale_sample(0x12340005, nce.FORMAT_INT16, 0), 5)

    def test_unit_gain_and_rounding(self):
        for fmt in (nce.FORMAT_INT16, nce.FORMAT_INT32, nce.FORMAT_RESERVED):
            for value in (0, 1, -1, 1000, -32768, 32767):
                self.assertEqual(nce.scale_sample(u32(value), fmt, 0), value)
        # half a unit rounds away from zero
        self.assertEqual(nce.scale_sample(u32(1), nce.FORMAT_INT32, -16), 1)
        self.assertEqual(nce.scale_sample(u32(-1), nce.FORMAT_INT32, -16), -1)
        self.assertEqual(nce.scale_sample(u32(3), nce.FORMAT_INT32, -32), 1)
        self.assertEqual(nce.scale_sample(u32(-2), nce.FORMAT_INT32, -32), -1)
        self.assertEqual(nce.scale_sample(u32(1), nce.FORMAT_INT32, -33), 0)

    def test_saturation(self):
        self.assertEqual(nce.scale_sample(0x80000000, nce.FORMAT_INT32, 0), -FULL)
        self.assertEqual(nce.scale_sample(0x7FFFFFFF, nce.FORMAT_RESERVED, 0), FULL)
        self.assertEqual(nce.scale_sample(u32(1 << 23), nce.FORMAT_INT32, 0), FULL)
        self.assertEqual(nce.scale_sample(u32((1 << 23) - 1), nce.FORMAT_INT32, 0), FULL)
        self.assertEqual(nce.scale_sample(u32(-32768), nce.FORMAT_INT16, 4095), -FULL)
        self.assertEqual(nce.scale_sample(fp32(1.0), nce.FORMAT_FP32, 16 * 23), FULL)

    def test_fp32_specials(self):
        expected = {
            "zero": 0, "negative zero": 0, "quiet NaN": 0, "negative NaN": 0,
            "signalling NaN": 0, "smallest denormal": 0, "largest negative denormal": 0,
            "infinity": FULL, "negative infinity": -FULL,
        }
        for gain in (-4096, 0, 160, 4095):
            for name, value in expected.items():
                with self.subTest(name=name, gain=gain):
                    self.assertEqual(nce.scale_sample(FP32_SPECIALS[name], nce.FORMAT_FP32, gain),
                                     value)
        largest = FP32_SPECIALS["largest normal"]
        self.assertEqual(nce.scale_sample(largest, nce.FORMAT_FP32, 0), FULL)
        self.assertEqual(nce.scale_sample(largest | 1 << 31, nce.FORMAT_FP32, 0), -FULL)
        self.assertEqual(nce.scale_sample(largest, nce.FORMAT_FP32, -4096), 0)
        # 2^128 (1 - 2^-24) at G = -16 * 108 is 2^20 after rounding
        self.assertEqual(nce.scale_sample(largest, nce.FORMAT_FP32, -16 * 108), 1 << 20)

        smallest = FP32_SPECIALS["smallest normal"]
        self.assertEqual(nce.scale_sample(smallest, nce.FORMAT_FP32, 0), 0)
        self.assertEqual(nce.scale_sample(smallest, nce.FORMAT_FP32, 4095), FULL)
        # 2^-126 at G = 16 * 136 is 2^10
        self.assertEqual(nce.scale_sample(smallest, nce.FORMAT_FP32, 16 * 136), 1024)

    def test_fp32_matches_real_arithmetic(self):
        rng = random.Random(7)
        for _ in range(2000):
            value = rng.uniform(-4.0, 4.0) * 2.0 ** rng.randint(-10, 10)
            gain = rng.randint(-400, 400)
            lane = fp32(value)
            exact = abs(struct.unpack("<f", struct.pack("<I", lane))[0])
            exact *= nce.MULTIPLIER[gain & 15] / 256 * 2.0 ** (gain >> 4)
            magnitude = min(math.floor(exact + 0.5), FULL)
            expected = -magnitude if lane >> 31 else magnitude
            self.assertEqual(nce.scale_sample(lane, nce.FORMAT_FP32, gain), expected)

    def test_gain_range(self):
        with self.assertRaises(ValueError):
            nce.scale_sample(1, nce.FORMAT_INT32, 4096)
        with self.assertRaises(ValueError):
            nce.scale_block([0] * 256, nce.FORMAT_INT32, -4097)

    def test_peak(self):
        self.assertEqual(nce.block_peak([0] * 256, nce.FORMAT_INT32), (0, True))
        self.assertEqual(nce.block_peak([u32(-1)] + [0] * 255, nce.FORMAT_INT32), (1, False))
        self.assertEqual(nce.block_peak([u32(-4), 3], nce.FORMAT_INT32), (3, False))
        self.assertEqual(nce.block_peak([0x80000000], nce.FORMAT_INT32), (32, False))
        self.assertEqual(nce.block_peak([0x80000000], nce.FORMAT_RESERVED), (32, False))
        self.assertEqual(nce.block_peak([0xFFFF0000], nce.FORMAT_INT16), (0, True))
        self.assertEqual(nce.block_peak([0x00008000], nce.FORMAT_INT16), (16, False))
        self.assertEqual(nce.block_peak([fp32(1.0)], nce.FORMAT_FP32), (1, False))
        self.assertEqual(nce.block_peak([fp32(-0.75)], nce.FORMAT_FP32), (0, False))
        self.assertEqual(nce.block_peak([FP32_SPECIALS["largest normal"]], nce.FORMAT_FP32),
                         (128, False))
        self.assertEqual(nce.block_peak([FP32_SPECIALS["smallest normal"]], nce.FORMAT_FP32),
                         (-125, False))

        # NaN, infinities, zeros and denormals do not count
        uncounted = [FP32_SPECIALS[name] for name in
                     ("zero", "negative zero", "quiet NaN", "negative NaN", "signalling NaN",
                      "infinity", "negative infinity", "smallest denormal",
                      "largest negative denormal")]
        self.assertEqual(nce.block_peak(uncounted * 28 + [0] * 4, nce.FORMAT_FP32), (0, True))
        self.assertEqual(nce.block_peak(uncounted + [fp32(3.0)], nce.FORMAT_FP32), (2, False))


class Versions(unittest.TestCase):

    def test_widths(self):
        cases = {0: 0, -1: 1, 1: 2, -2: 2, 2: 3, -4: 3, 3: 3, -5: 4,
                 FULL: 24, -FULL: 24, 4 * FULL: 26, -4 * FULL: 26}
        for value, expected in cases.items():
            self.assertEqual(nce.width(value), expected, value)

    def test_versions(self):
        q = [5, 7, 2, -3] + [0] * 252
        raw, first, second, stride = nce.versions(q)
        self.assertEqual(raw[:5], [5, 7, 2, -3, 0])
        self.assertEqual(first[:5], [5, 2, -5, -5, 3])
        self.assertEqual(second[:5], [5, -3, -7, 0, 8])
        self.assertEqual(stride[:5], [5, 7, -3, -10, -2])

    def test_widest(self):
        q = [FULL if i % 2 else -FULL for i in range(256)]
        widest = [max(nce.width(v) for v in values) for values in nce.versions(q)]
        self.assertEqual(widest, [24, 25, 26, 24])
        q = [FULL if (i // 2) % 2 else -FULL for i in range(256)]
        self.assertEqual(max(nce.width(v) for v in nce.versions(q)[3]), 25)

    def test_group_exponents(self):
        values = [0] * 256
        values[0:4] = [1, -1, 0, 0]
        values[4:8] = [0, 0, 0, -4]
        values[252] = 1 << 20
        exps = nce.group_exponents(values)
        self.assertEqual(exps[:3], [2, 3, 0])
        self.assertEqual(exps[63], 22)


class Tokens(unittest.TestCase):

    def test_escape_codes(self):
        plan = nce.token_plan([0] * 64)
        self.assertEqual(plan[0], (0x0E, 8))
        plan = nce.token_plan([26] * 64)
        self.assertEqual(plan[0], (0xAF, 8))
        plan = nce.token_plan([17] + [0] * 63)
        self.assertEqual(plan[0], (0x1F, 8))
        self.assertEqual(plan[1], (0x0E, 8))

    def test_pair_codes(self):
        for first in (-1, 0, 1):
            for second in (-1, 0, 1):
                exps = [10, 10 + first, 10 + first + second] + [10 + first + second] * 61
                plan = nce.token_plan(exps)
                self.assertEqual(plan[1], (3 * (first + 1) + second + 1, 4))
                self.assertEqual(plan[2], (None, 0))

    def test_zero_block(self):
        plan = nce.token_plan([0] * 64)
        self.assertEqual(sum(bits == 8 for _, bits in plan), 1)
        self.assertEqual(sum(bits == 4 for _, bits in plan), 32)
        self.assertEqual(plan[63], (4, 4))
        self.assertEqual(nce.packet_bits([0] * 256), 136)
        words, length = nce.encode([0] * 256)
        self.assertEqual(length, 136)
        self.assertEqual(len(words), 1)

    def test_last_group_alone(self):
        self.assertEqual(nce.token_plan([0] * 63 + [1])[63], (7, 4))
        self.assertEqual(nce.token_plan([1] * 63 + [0])[63], (1, 4))
        self.assertEqual(nce.token_plan([0] * 63 + [2])[63], (0x2E, 8))
        plan = nce.token_plan([0, 10] + [10] * 62)
        self.assertEqual(plan[1], (0xAE, 8))
        self.assertEqual(plan[62], (4, 4))
        self.assertEqual(plan[63], (None, 0))

    def test_escape_when_next_step_is_large(self):
        plan = nce.token_plan([5, 5, 9, 9] + [9] * 60)
        self.assertEqual(plan[1], (0x5E, 8))
        self.assertEqual(plan[2], (0x9E, 8))
        self.assertEqual(plan[3], (4, 4))

    def test_maximum_length(self):
        # every group at 26: one escape and 32 pair tokens
        q = [FULL if i % 2 else -FULL for i in range(256)]
        second = nce.versions(q)[2]
        self.assertEqual(nce.group_exponents(second), [26] * 64)
        self.assertEqual(nce.packet_bits(second), 8 + 32 * 4 + 4 * 26 * 64)

        # the bound of the specification, and the worst exponent sequence under it
        bound = 64 * 8 + 4 * 64 * 26
        self.assertEqual(bound, 7168)
        self.assertEqual(nce.packet_words(bound), 28)
        worst = worst_exponent_cost()
        self.assertEqual(worst, 7000)
        self.assertLessEqual(worst, bound)
        self.assertEqual(nce.packet_words(worst), 28)


@functools.lru_cache(None)
def _worst_from(k, previous, must_jump):
    if k == 64:
        return 0
    best = -1
    for exponent in range(27):
        step = exponent - previous
        if must_jump and abs(step) <= 1:
            continue
        if k == 63:
            best = max(best, (4 if abs(step) <= 1 else 8) + 4 * exponent)
            continue
        best = max(best, 8 + 4 * exponent + _worst_from(k + 1, exponent, abs(step) <= 1))
        if abs(step) <= 1:
            for following in range(max(0, exponent - 1), min(26, exponent + 1) + 1):
                best = max(best, 4 + 4 * (exponent + following)
                           + _worst_from(k + 2, following, False))
    return best


def worst_exponent_cost():
    return max(8 + 4 * exponent + _worst_from(1, exponent, False) for exponent in range(27))


class Packets(unittest.TestCase):

    def test_layout(self):
        values = [0] * 256
        values[0] = 1
        words, length = nce.encode(values)
        self.assertEqual(length, 8 + 8 + 8 + 31 * 4)
        expected = 0x2E | 0x01 << 8 | 0x0E << 16
        for j in range(31):
            expected |= 4 << (24 + 4 * j)
        self.assertEqual(words, [expected])

    def test_pair_token_precedes_both_groups(self):
        values = [0] * 256
        values[0:4] = [1, 0, 0, 0]
        values[4:8] = [-1, 0, 0, 1]
        values[8:12] = [2, 0, 0, 0]
        words, length = nce.encode(values)
        stream = words[0]
        self.assertEqual(stream & 0xFF, 0x2E)
        self.assertEqual((stream >> 8) & 0xFF, 0b00000001)
        self.assertEqual((stream >> 16) & 0xF, 3 * 1 + 2)
        self.assertEqual((stream >> 20) & 0xFF, 0b01000011)
        self.assertEqual((stream >> 28) & 0xFFF, 0b000000000010)
        self.assertEqual(nce.decode(words, length), values)

    def test_word_boundary(self):
        values = [(1 << 20) - 3 * i for i in range(256)]
        words, length = nce.encode(values)
        self.assertEqual(len(words), nce.packet_words(length))
        stream = sum(word << (256 * n) for n, word in enumerate(words))
        self.assertLessEqual(stream.bit_length(), length)
        self.assertTrue(all(word < 1 << 256 for word in words))
        self.assertEqual(nce.decode(words, length), values)

    def test_decode_rejects_bad_packets(self):
        words, length = nce.encode([0] * 256)
        with self.assertRaises(ValueError):
            nce.decode(words, length + 4)
        with self.assertRaises(ValueError):
            nce.decode([words[0] | 1 << 200], length)
        with self.assertRaises(ValueError):
            nce.decode([0x0A])
        with self.assertRaises(ValueError):
            nce.decode([0x04])
        with self.assertRaises(ValueError):
            nce.decode([0xBF])

    def test_round_trip(self):
        for fmt in FORMATS:
            for name, lanes in block_sets(fmt).items():
                for gain in gains(fmt):
                    q = nce.scale_block(lanes, fmt, gain)
                    self.assertTrue(all(-FULL <= x <= FULL for x in q))
                    for version, values in enumerate(nce.versions(q)):
                        with self.subTest(fmt=fmt, data=name, gain=gain, version=version):
                            self.check_round_trip(q, values, version)

    def test_round_trip_random_gains(self):
        rng = random.Random(99)
        for _ in range(40):
            fmt = rng.choice(FORMATS)
            lanes = [rng.getrandbits(32) >> rng.randint(0, 31) for _ in range(256)]
            q = nce.scale_block(lanes, fmt, rng.randint(-4096, 4095))
            for version, values in enumerate(nce.versions(q)):
                self.check_round_trip(q, values, version)

    def check_round_trip(self, q, values, version):
        words, length = nce.encode(values)
        self.assertEqual(length, nce.packet_bits(values))
        self.assertTrue(136 <= length <= 7168)
        self.assertEqual(len(words), nce.packet_words(length))
        self.assertTrue(1 <= len(words) <= 28)
        decoded = nce.decode(words, length)
        self.assertEqual(decoded, values)
        self.assertEqual(nce.undo_version(decoded, version), q)

    def test_hash(self):
        mask = (1 << 64) - 1
        self.assertEqual(nce.packet_hash([]), 0xCBF29CE484222325)
        word = int.from_bytes(bytes(range(32)), "little")
        h = 0xCBF29CE484222325
        for offset in range(0, 32, 8):
            h = ((h ^ int.from_bytes(bytes(range(offset, offset + 8)), "little"))
                 * 0x100000001B3) & mask
        self.assertEqual(nce.packet_hash([word]), h)
        self.assertNotEqual(nce.packet_hash([word, 0]), nce.packet_hash([0, word]))


class Choice(unittest.TestCase):

    def test_smallest_enabled(self):
        q = [100 * i for i in range(256)]
        version, lengths = nce.choose(q, 0xF)
        self.assertEqual(lengths, [nce.packet_bits(v) for v in nce.versions(q)])
        self.assertEqual(version, 2)
        self.assertEqual(nce.choose(q, 0b1011)[0], 1)
        self.assertEqual(nce.choose(q, 0b1000)[0], 3)
        self.assertEqual(nce.choose(q, 0)[0], 0)
        self.assertEqual(nce.choose(q, 0)[1], lengths)

    def test_tie_goes_low(self):
        self.assertEqual(nce.choose([0] * 256, 0xF), (0, [136] * 4))
        self.assertEqual(nce.choose([0] * 256, 0b1100), (2, [136] * 4))


class Header(unittest.TestCase):

    def test_layout(self):
        word = nce.header_word(0x1234, 2, 3, -5, 1000, True)
        self.assertEqual(word & 0xFFFF, 0x1234)
        self.assertEqual((word >> 16) & 3, 2)
        self.assertEqual((word >> 18) & 3, 3)
        self.assertEqual((word >> 20) & 1, 1)
        self.assertEqual((word >> 21) & 0x7FF, 0)
        self.assertEqual((word >> 32) & 0xFFFF, 0xFFFB)
        self.assertEqual((word >> 48) & 0x1FFF, 1000)
        self.assertEqual((word >> 61) & 7, 0)
        self.assertEqual((word >> 64) & 0x1F, 4)
        self.assertEqual(word >> 69, 0)
        self.assertEqual(word, 0x04_03E8_FFFB_001E_1234)

    def test_fields_and_wrap(self):
        word = nce.header_word(0x10005, 1, 0, 4095, 7168, False)
        self.assertEqual(nce.parse_header(word), {
            "block": 5, "format": 1, "version": 0, "restart": False, "gain": 4095,
            "bits": 7168, "words": 28, "well_formed": True})
        fields = nce.parse_header(nce.header_word(0, 3, 1, -4096, 136, True))
        self.assertEqual((fields["gain"], fields["words"], fields["restart"]), (-4096, 1, True))
        self.assertTrue(fields["well_formed"])

    def test_malformed(self):
        word = nce.header_word(0, 0, 0, -1, 256, False)
        self.assertFalse(nce.parse_header(word ^ 1 << 46)["well_formed"])
        self.assertFalse(nce.parse_header(word | 1 << 255)["well_formed"])
        self.assertFalse(nce.parse_header(word ^ 1 << 64)["well_formed"])


class RateLoop(unittest.TestCase):

    def test_log(self):
        self.assertEqual(list(nce.rate_loop.LOG_FRACTION),
                         [round(16 * math.log2(1 + r / 16)) for r in range(16)])
        cases = {0: 0, 1: 0, 2: 16, 3: 25, 5: 37, 16: 64, 31: 79, 1536: 169,
                 2304: 179, 3724: 190, 4096: 192, 7424: 206}
        for x, expected in cases.items():
            self.assertEqual(nce.log2q(x), expected, x)

    def test_first_block_gets_initial_gain(self):
        loop = nce.RateLoop({"gain_init": 40})
        self.assertFalse(loop.taken)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), 40)
        self.assertEqual(loop.gain_for(nce.FORMAT_INT32), 0)

    def test_update(self):
        loop = nce.RateLoop(nce.Settings(loop_shift=1, target_bits=3724))
        self.assertTrue(loop.take(0, -40, 2000, 12, False))
        # S = 2304, LOG 179 against 190
        self.assertEqual(loop.state, -35)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), -35)
        self.assertEqual(loop.gain_for(nce.FORMAT_INT16), -35)

        # S = 4352, LOG 193, and -3 >>> 1 rounds down to -2
        self.assertTrue(loop.take(1, -40, 4000, 12, False))
        self.assertEqual(loop.state, -42)

        self.assertEqual(nce.block_size(256), 512)
        self.assertEqual(nce.block_size(257), 768)

    def test_zero_blocks_hold(self):
        loop = nce.RateLoop()
        loop.take(7, 100, 3000, 5, False)
        before = (loop.state, loop.peak, loop.gain_for(nce.FORMAT_FP32))
        for n in range(100):
            self.assertFalse(loop.take(8 + n, -2000 + n, 136, 0, True))
        after = (loop.state, loop.peak, loop.gain_for(nce.FORMAT_FP32))
        self.assertEqual(before, after)
        # a zero block moves the order reference to 16 blocks behind itself
        self.assertEqual(loop.reference, 107 - 16)
        self.assertFalse(loop.take(91, 0, 3000, 5, False))
        self.assertTrue(loop.take(92, 0, 3000, 5, False))
        self.assertFalse(nce.RateLoop().take(0, 0, 136, 0, True))

    def test_zero_result_before_earlier_block(self):
        # zero results that arrive ahead of the non-zero block before them
        # leave it to be taken, and a block not later than the last one taken
        # is still refused
        loop = nce.RateLoop(nce.Settings(loop_shift=0))
        self.assertTrue(loop.take(1, 100, 3000, 5, False))
        for m in range(3, 41, 2):
            self.assertFalse(loop.take(m + 1, 0, 136, 0, True))
            self.assertTrue(loop.take(m, 100 + m, 3000, 5, False), m)
        self.assertEqual(loop.reference, 39)
        self.assertFalse(loop.take(38, 0, 3000, 5, False))
        self.assertFalse(loop.take(39, 0, 3000, 5, False))
        self.assertFalse(loop.take(40, 0, 136, 0, True))
        self.assertEqual(loop.reference, 39)
        # fifteen blocks ahead is within the zero result's 16
        self.assertFalse(loop.take(56, 0, 136, 0, True))
        self.assertEqual(loop.reference, 40)
        self.assertTrue(loop.take(41, 0, 3000, 5, False))

    def test_long_zero_run(self):
        # 32767 zero blocks and more leave the loop following the data
        for run in (32767, 32768, 70000):
            loop = nce.RateLoop(nce.Settings(loop_shift=0))
            self.assertTrue(loop.take(7, 260, 2000, -9, False))
            for n in range(run):
                self.assertFalse(loop.take(8 + n, 0, 136, 0, True))
            self.assertTrue(loop.take(8 + run, 260, 936, 21, False), run)
            self.assertEqual(loop.gain_for(nce.FORMAT_FP32), 16, run)
            self.assertTrue(loop.take(9 + run, 16, 936, 21, False), run)

    def test_wrap_comparison(self):
        loop = nce.RateLoop()
        self.assertTrue(loop.take(0xFFFF, 0, 3000, 5, False))
        self.assertTrue(loop.take(0x0000, 0, 3000, 5, False))
        self.assertFalse(loop.take(0x0000, 0, 3000, 5, False))
        self.assertFalse(loop.take(0xFFFE, 0, 3000, 5, False))
        self.assertTrue(loop.take(32767, 0, 3000, 5, False))
        self.assertFalse(loop.take(32767 + 32768, 0, 3000, 5, False))
        self.assertTrue(loop.take(32767 + 32767, 0, 3000, 5, False))

    def test_latest_of_one_cycle(self):
        loop = nce.RateLoop()
        self.assertTrue(loop.take_cycle([(0xFFFF, 10, 3000, 5, False),
                                         (0x0001, 20, 3000, 5, False),
                                         (0x0000, 30, 3000, 5, False)]))
        self.assertEqual(loop.reference, 1)
        # a zero block and the non-zero block before it in one cycle: the
        # non-zero one has the later key and is taken
        self.assertTrue(loop.take_cycle([(3, 0, 136, 0, True), (2, 50, 3000, 5, False)]))
        self.assertEqual((loop.reference, loop.state), (2, 50 + ((190 - 187) >> 1)))
        # zero blocks alone move the reference to the latest key
        self.assertFalse(loop.take_cycle([(20, 0, 136, 0, True), (21, 0, 136, 0, True)]))
        self.assertEqual(loop.reference, 5)

    def test_peak_cap(self):
        loop = nce.RateLoop(nce.Settings(loop_shift=0))
        loop.take(0, 400, 256, 20, False)
        self.assertGreater(loop.state, 400)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), 32)
        loop.take(1, 400, 256, -10, False)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), loop.state)
        loop.take(2, 0, 256, 128, False)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), -1696)

    def test_integer_cap(self):
        loop = nce.RateLoop()
        loop.take(0, 64, 256, 1, False)
        self.assertGreater(loop.gain_for(nce.FORMAT_FP32), 0)
        for fmt in (nce.FORMAT_INT16, nce.FORMAT_INT32, nce.FORMAT_RESERVED):
            self.assertEqual(loop.gain_for(fmt), 0)
        loop.take(1, -64, 7000, 1, False)
        self.assertEqual(loop.gain_for(nce.FORMAT_INT16), loop.state)
        self.assertLess(loop.state, -64)

    def test_clamping(self):
        settings = nce.Settings(loop_shift=0, gain_min=-50, gain_max=20, gain_init=99)
        loop = nce.RateLoop(settings)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), 20)
        loop.take(0, 10, 256, -50, False)
        self.assertEqual(loop.state, 20)
        loop.take(1, -45, 7000, -50, False)
        self.assertEqual(loop.state, -50)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), -50)

        # new limits apply to the next block without a new result
        loop.apply(nce.Settings(loop_shift=0, gain_min=-30, gain_max=20))
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), -30)

    def test_reset(self):
        loop = nce.RateLoop({"gain_init": -16})
        loop.take(0, 100, 3000, 5, False)
        loop.reset()
        self.assertFalse(loop.taken)
        self.assertEqual(loop.gain_for(nce.FORMAT_FP32), -16)


def beat(block, index, tlast, tuser=2):
    data = 0
    for lane in range(16):
        data |= ((block << 16) | (index << 8) | (lane + 1)) << (32 * lane)
    return data, tuser, tlast


def beat_lanes(block, index):
    return [(block << 16) | (index << 8) | (lane + 1) for lane in range(16)]


class Framing(unittest.TestCase):

    def test_whole_blocks(self):
        beats = [beat(n, b, b == 15, tuser=n) for n in range(3) for b in range(16)]
        blocks = nce.frame(beats)
        self.assertEqual(len(blocks), 3)
        for n, (lanes, fmt, error) in enumerate(blocks):
            self.assertEqual(fmt, n)
            self.assertFalse(error)
            self.assertEqual(lanes[16 * 5 + 3], (n << 16) | (5 << 8) | 4)

    def test_early_tlast(self):
        for last in (0, 7, 14):
            with self.subTest(last=last):
                beats = [beat(1, b, b == last, tuser=1 if b == 0 else 2) for b in range(last + 1)]
                beats += [beat(2, b, b == 15, tuser=0) for b in range(16)]
                blocks = nce.frame(beats)
                self.assertEqual(len(blocks), 2)
                lanes, fmt, error = blocks[0]
                self.assertEqual((fmt, error), (1, True))
                for b in range(16):
                    expected = beat_lanes(1, b) if b <= last else [0] * 16
                    self.assertEqual(lanes[16 * b:16 * b + 16], expected)
                self.assertEqual(blocks[1][1:], (0, False))
                self.assertEqual(blocks[1][0][:16], beat_lanes(2, 0))

    def test_missing_tlast(self):
        beats = [beat(1, b, False) for b in range(16)]
        beats += [beat(9, b, b == 4) for b in range(5)]
        beats += [beat(2, b, b == 15) for b in range(16)]
        blocks = nce.frame(beats)
        self.assertEqual(len(blocks), 2)
        lanes, fmt, error = blocks[0]
        self.assertTrue(error)
        self.assertEqual(lanes, [x for b in range(16) for x in beat_lanes(1, b)])
        self.assertEqual(blocks[1][0], [x for b in range(16) for x in beat_lanes(2, b)])
        self.assertFalse(blocks[1][2])

    def test_discard_single_tlast_beat(self):
        beats = [beat(1, b, False) for b in range(16)] + [beat(9, 0, True)]
        beats += [beat(2, b, b == 15) for b in range(16)]
        blocks = nce.frame(beats)
        self.assertEqual([error for _, _, error in blocks], [True, False])
        self.assertEqual(blocks[1][0][:16], beat_lanes(2, 0))

    def test_open_block_not_returned(self):
        self.assertEqual(nce.frame([beat(1, b, False) for b in range(10)]), [])


if __name__ == "__main__":
    unittest.main()
