import math
import random
import struct
import unittest
from fractions import Fraction

from wge_model import (
    chain,
    column_dot,
    decode_e4m3,
    decode_e5m2,
    fp32_add,
    is_nonfinite,
    job,
    nonfinite_beats,
    nonfinite_flag,
    nonfinite_lanes,
)

NAN = 0x7FC00000


def pad(values):
    return list(values) + [0] * (8 - len(values))


def dot(acts, grads):
    return column_dot(pad(acts), pad(grads))


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def e4m3_value(byte):
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent:
        value = Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
    else:
        value = Fraction(mantissa, 8) * Fraction(2) ** -6
    return -value if byte & 0x80 else value


def e5m2_value(byte):
    exponent = (byte >> 2) & 0x1F
    mantissa = byte & 3
    if exponent:
        value = Fraction(4 + mantissa, 4) * Fraction(2) ** (exponent - 15)
    else:
        value = Fraction(mantissa, 4) * Fraction(2) ** -14
    return -value if byte & 0x80 else value


def binade(value):
    exponent = 0
    while abs(value) >= 2:
        value /= 2
        exponent += 1
    while abs(value) < 1:
        value *= 2
        exponent -= 1
    return exponent


def truncated_sum(products, frame):
    step = Fraction(2) ** (frame - 26)
    total = Fraction(0)
    for product in products:
        magnitude = (abs(product) // step) * step
        total += -magnitude if product < 0 else magnitude
    return total


def reference_dot(acts, grads):
    products = [e4m3_value(a) * e5m2_value(g) for a, g in zip(acts, grads)]
    nonzero = [p for p in products if p]
    if not nonzero:
        return 0
    total = truncated_sum(products, max(binade(p) for p in nonzero))
    return float_bits(float(total)) if total else 0


def exponent_sum_frame_dot(acts, grads):
    # the rejected frame: largest exponent sum, ignoring the product's leading-one position
    products = [e4m3_value(a) * e5m2_value(g) for a, g in zip(acts, grads)]
    frame = max(max((a >> 3) & 0xF, 1) + max((g >> 2) & 0x1F, 1) - 22 for a, g in zip(acts, grads) if
                e4m3_value(a) * e5m2_value(g))
    return float_bits(float(truncated_sum(products, frame)))


class DecodeTest(unittest.TestCase):
    def test_e4m3(self):
        self.assertEqual(decode_e4m3(0x38), 1)
        self.assertEqual(decode_e4m3(0xB8), -1)
        self.assertEqual(decode_e4m3(0x3C), Fraction(3, 2))
        self.assertEqual(decode_e4m3(0x7E), 448)
        self.assertEqual(decode_e4m3(0x08), Fraction(1, 64))
        self.assertEqual(decode_e4m3(0x01), Fraction(1, 512))
        self.assertEqual(decode_e4m3(0x07), Fraction(7, 512))
        self.assertEqual(decode_e4m3(0x00), 0)
        self.assertTrue(math.isnan(decode_e4m3(0x7F)))
        self.assertTrue(math.isnan(decode_e4m3(0xFF)))

    def test_e5m2(self):
        self.assertEqual(decode_e5m2(0x3C), 1)
        self.assertEqual(decode_e5m2(0x66), 1536)
        self.assertEqual(decode_e5m2(0x7B), 57344)
        self.assertEqual(decode_e5m2(0x04), Fraction(1, 16384))
        self.assertEqual(decode_e5m2(0x01), Fraction(1, 65536))
        self.assertEqual(decode_e5m2(0x83), Fraction(-3, 65536))
        self.assertEqual(decode_e5m2(0x7C), math.inf)
        self.assertEqual(decode_e5m2(0xFC), -math.inf)
        for byte in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
            self.assertTrue(math.isnan(decode_e5m2(byte)))


class ColumnTest(unittest.TestCase):
    def test_alignment_frame(self):
        # 1.5 * 1536 = 2304 (leading one at 2^11) plus 2^-13 and 2^-16
        acts = pad([0x3C, 0x38, 0x38])
        grads = pad([0x66, 0x08, 0x01])
        self.assertEqual(column_dot(acts, grads), 0x45100000)
        self.assertEqual(exponent_sum_frame_dot(acts, grads), 0x45100001)
        self.assertNotEqual(column_dot(acts, grads), 0x45100001)

    def test_alignment_frame_subnormal(self):
        # 2^-9 * 57344 = 112 (leading one at 2^6) plus 2^-18 and 2^-20
        acts = pad([0x01, 0x28, 0x18])
        grads = pad([0x7B, 0x01, 0x01])
        self.assertEqual(column_dot(acts, grads), 0x42E00001)
        self.assertEqual(exponent_sum_frame_dot(acts, grads), 0x42E00000)

    def test_tie_to_even(self):
        self.assertEqual(dot([0x3C, 0x38], [0x66, 0x08]), 0x45100000)
        self.assertEqual(dot([0x3C, 0x38, 0x38], [0x66, 0x0C, 0x08]), 0x45100002)
        self.assertEqual(dot([0xBC, 0xB8], [0x66, 0x08]), 0xC5100000)
        self.assertEqual(dot([0xBC, 0xB8, 0xB8], [0x66, 0x0C, 0x08]), 0xC5100002)

    def test_truncation_negative_product(self):
        # -(2^-13 + 2^-16) truncates in magnitude to -2^-13, a tie below 2304
        self.assertEqual(dot([0x3C, 0x0C], [0x66, 0x9E]), 0x45100000)

    def test_truncation_drops_small_products(self):
        # seven products of 1.75 * 2^-16 sum past half an ulp, but each is below 2^-15
        self.assertEqual(dot([0x3C] + [0x3E] * 7, [0x66] + [0x01] * 7), 0x45100000)
        self.assertEqual(dot([0x3E] * 7, [0x01] * 7), 0x39440000)

    def test_nan_operands(self):
        for act in (0x7F, 0xFF):
            self.assertEqual(dot([0x38, act], [0x3C, 0x3C]), NAN)
            self.assertEqual(dot([0x38, act], [0x3C, 0x00]), NAN)
        for grad in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
            self.assertEqual(dot([0x38, 0x38], [0x3C, grad]), NAN)
            self.assertEqual(dot([0x38, 0x00], [0x3C, grad]), NAN)
        self.assertEqual(dot([0x38, 0x38], [0x7C, 0x7D]), NAN)

    def test_infinity_times_zero(self):
        self.assertEqual(dot([0x00], [0x7C]), NAN)
        self.assertEqual(dot([0x80], [0xFC]), NAN)
        self.assertEqual(dot([0x38, 0x00], [0x3C, 0x7C]), NAN)

    def test_opposite_infinities(self):
        self.assertEqual(dot([0x38, 0x38], [0x7C, 0xFC]), NAN)
        self.assertEqual(dot([0x38, 0xB8], [0x7C, 0x7C]), NAN)

    def test_single_infinity(self):
        self.assertEqual(dot([0x38, 0x40], [0x7C, 0x3C]), 0x7F800000)
        self.assertEqual(dot([0xB8], [0x7C]), 0xFF800000)
        self.assertEqual(dot([0xB8, 0xB8], [0xFC, 0xFC]), 0x7F800000)
        self.assertEqual(dot([0x01, 0x7E], [0x7C, 0xFB]), 0x7F800000)

    def test_subnormal_inputs(self):
        self.assertEqual(dot([0x01], [0x01]), 0x33000000)
        self.assertEqual(dot([0x07], [0x03]), 0x35280000)
        self.assertEqual(dot([0x04], [0x3C]), 0x3C000000)
        self.assertEqual(dot([0x38], [0x02]), 0x38000000)
        self.assertEqual(dot([0x81, 0x01], [0x01, 0x02]), 0x33000000)

    def test_zero_sums(self):
        self.assertEqual(dot([], []), 0x00000000)
        self.assertEqual(column_dot([0x80] * 8, [0x00] * 8), 0x00000000)
        self.assertEqual(column_dot([0x80] * 8, [0x80, 0x00] * 4), 0x00000000)
        self.assertEqual(dot([0x38, 0x38], [0x3C, 0xBC]), 0x00000000)
        self.assertEqual(dot([0xB8, 0x38], [0x3C, 0x3C]), 0x00000000)

    def test_largest_sum(self):
        self.assertEqual(column_dot([0x7E] * 8, [0x7B] * 8), 0x4D440000)
        self.assertEqual(column_dot([0xFE] * 8, [0x7B] * 8), 0xCD440000)

    def test_random_against_fractions(self):
        generator = random.Random(7)
        finite_acts = [b for b in range(256) if b & 0x7F != 0x7F]
        finite_grads = [b for b in range(256) if b & 0x7F < 0x7C]
        for _ in range(3000):
            acts = [generator.choice(finite_acts) for _ in range(8)]
            grads = [generator.choice(finite_grads) for _ in range(8)]
            self.assertEqual(column_dot(acts, grads), reference_dot(acts, grads), (acts, grads))


class AddTest(unittest.TestCase):
    def check(self, a, b, expected):
        self.assertEqual(fp32_add(a, b), expected, (hex(a), hex(b)))
        self.assertEqual(fp32_add(b, a), expected, (hex(b), hex(a)))

    def test_ordinary(self):
        self.check(0x3F800000, 0x40000000, 0x40400000)
        self.check(0x3F800000, 0x00000000, 0x3F800000)
        self.check(0xBF800000, 0x80000000, 0xBF800000)

    def test_ties(self):
        self.check(0x3F800000, 0x33800000, 0x3F800000)
        self.check(0x3F800001, 0x33800000, 0x3F800002)
        self.check(0x4B7FFFFF, 0x3F000000, 0x4B800000)

    def test_cancellation(self):
        self.check(0x3F800000, 0xBF800000, 0x00000000)
        self.check(0xC5100001, 0x45100001, 0x00000000)

    def test_signed_zeros(self):
        self.check(0x80000000, 0x80000000, 0x80000000)
        self.check(0x80000000, 0x00000000, 0x00000000)
        self.check(0x00000000, 0x00000000, 0x00000000)

    def test_overflow(self):
        self.check(0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000)
        self.check(0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000)
        self.check(0x7F7FFFFF, 0x73000000, 0x7F800000)
        self.check(0x7F7FFFFF, 0x72800000, 0x7F7FFFFF)

    def test_subnormal_result(self):
        self.check(0x00800001, 0x80800000, 0x00000000)
        self.check(0x80800001, 0x00800000, 0x80000000)
        self.check(0x01000000, 0x80800001, 0x00000000)

    def test_subnormal_operands(self):
        self.check(0x00000001, 0x80000000, 0x00000000)
        self.check(0x80000001, 0x80000000, 0x80000000)
        self.check(0x80000001, 0x3F800000, 0x3F800000)
        self.check(0x007FFFFF, 0x00800000, 0x00800000)

    def test_nan(self):
        self.check(0x7F800001, 0x3F800000, NAN)
        self.check(0xFFFFFFFF, 0x3F800000, NAN)
        self.check(0x7FC00000, 0x7F800000, NAN)
        self.check(0xFFC00000, 0x00000000, NAN)

    def test_infinities(self):
        self.check(0x7F800000, 0xFF800000, NAN)
        self.check(0x7F800000, 0x7F800000, 0x7F800000)
        self.check(0xFF800000, 0xFF800000, 0xFF800000)
        self.check(0x7F800000, 0xFF7FFFFF, 0x7F800000)
        self.check(0xFF800000, 0x7F7FFFFF, 0xFF800000)

    def test_chain(self):
        self.assertEqual(chain([0] * 16), 0x00000000)
        self.assertEqual(chain([0x4B800000] + [0x3F800000] * 15), 0x4B800000)
        self.assertEqual(chain([0x3F800000] * 15 + [0x4B800000]), 0x4B800008)
        self.assertEqual(chain([0x3F800000, 0xBF800000] + [0x80000000] * 14), 0x00000000)


def pack_job(blocks):
    # blocks of (act[entry][column], grad[entry][channel]) in stream order
    act_beats = []
    grad_beats = []
    for act, grad in blocks:
        for n in range(512):
            t, q = n // 32, n % 32
            beat = 0
            for j in range(4):
                for e in range(8):
                    beat |= act[8 * t + e][4 * q + j] << (64 * j + 8 * e)
            act_beats.append(beat)
        for m in range(256):
            g, t, r = m // 64, (m // 4) % 16, m % 4
            beat = 0
            for h in range(2):
                for j in range(4):
                    beat |= grad[8 * t + 2 * r + h][4 * g + j] << (8 * (4 * h + j))
            grad_beats.append(beat)
    return act_beats, grad_beats


def result_value(beats, channel, column):
    return (beats[128 * (channel // 4) + column] >> (32 * (channel % 4))) & 0xFFFFFFFF


def empty_block():
    return [[0] * 128 for _ in range(128)], [[0] * 16 for _ in range(128)]


class JobTest(unittest.TestCase):
    def test_layout(self):
        # X[9][6] = 1.0, dY[9][5] = 2.0
        act_beats = [0] * 512
        grad_beats = [0] * 256
        act_beats[33] = 0x38 << 136
        grad_beats[68] = 0x40 << 40
        expected = [0] * 512
        expected[134] = 0x40000000 << 32
        self.assertEqual(job(1, act_beats, grad_beats), expected)

    def test_one_block(self):
        generator = random.Random(11)
        finite_acts = [b for b in range(256) if b & 0x7F != 0x7F]
        finite_grads = [b for b in range(256) if b & 0x7F < 0x7C]
        act = [[generator.choice(finite_acts) for _ in range(128)] for _ in range(128)]
        grad = [[generator.choice(finite_grads) for _ in range(16)] for _ in range(128)]
        beats = job(1, *pack_job([(act, grad)]))
        self.assertEqual(len(beats), 512)
        for channel in range(16):
            for column in range(128):
                columns = [column_dot([act[8 * t + e][column] for e in range(8)],
                                      [grad[8 * t + e][channel] for e in range(8)]) for t in range(16)]
                self.assertEqual(result_value(beats, channel, column), chain(columns), (channel, column))

    def test_two_block_order(self):
        # block 0 gives 2^24 in tile 0, block 1 gives 1.0 in tiles 0 and 1, so the blocks add as 2^24 + 2
        first_act, first_grad = empty_block()
        second_act, second_grad = empty_block()
        first_act[0][70] = first_act[1][70] = 0x78
        first_grad[0][3] = first_grad[1][3] = 0x78
        second_act[0][70] = second_act[8][70] = 0x38
        second_grad[0][3] = second_grad[8][3] = 0x3C
        beats = job(2, *pack_job([(first_act, first_grad), (second_act, second_grad)]))
        expected = [0] * 512
        expected[70] = 0x4B800001 << 96
        self.assertEqual(beats, expected)

    def test_three_block_order(self):
        # ((2^24 + 1) + 1) keeps 2^24, where 2^24 + (1 + 1) would not
        blocks = [empty_block() for _ in range(3)]
        blocks[0][0][0][70] = blocks[0][0][1][70] = 0x78
        blocks[0][1][0][3] = blocks[0][1][1][3] = 0x78
        for act, grad in blocks[1:]:
            act[0][70] = 0x38
            grad[0][3] = 0x3C
        beats = job(3, *pack_job(blocks))
        self.assertEqual(result_value(beats, 3, 70), 0x4B800000)


class NonFiniteTest(unittest.TestCase):
    def test_word(self):
        for word in (0x7F800000, 0xFF800000, NAN, 0xFFC00000, 0x7F800001, 0xFFFFFFFF):
            self.assertTrue(is_nonfinite(word), hex(word))
        for word in (0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x3F800000, 0xBFFFFFFF, 0x00000000, 0x80000000,
                     0x007FFFFF):
            self.assertFalse(is_nonfinite(word), hex(word))

    def test_lanes(self):
        self.assertEqual(nonfinite_lanes(0x7F800000 << 64), 0b0100)
        self.assertEqual(nonfinite_lanes(NAN << 96 | 0xFF800000), 0b1001)
        self.assertEqual(nonfinite_lanes(0x3F800000 << 96 | 0xBF800000 << 64 | 0x3FFFFFFF << 32 | 0x7F7FFFFF), 0)

    def test_flag(self):
        beats = [0] * 512
        beats[511] = 0xFF800000 << 96
        self.assertEqual(nonfinite_beats(beats), [511])
        self.assertTrue(nonfinite_flag(beats))
        self.assertTrue(nonfinite_flag(beats, cleared=511))
        beats = [0] * 512
        beats[0] = NAN
        self.assertTrue(nonfinite_flag(beats))
        self.assertFalse(nonfinite_flag(beats, cleared=1))
        self.assertFalse(nonfinite_flag([0x3F800000] * 512))

    def test_nan_activation_column(self):
        # a NaN activation reaches its column in every channel, so once in each group
        for column, code in ((127, 0x7F), (0, 0xFF)):
            act, grad = empty_block()
            act[45][column] = code
            beats = job(1, *pack_job([(act, grad)]))
            self.assertEqual(nonfinite_beats(beats), [column + 128 * group for group in range(4)])
            self.assertEqual({nonfinite_lanes(beats[column + 128 * group]) for group in range(4)}, {0b1111})

    def test_infinite_gradient_channel(self):
        # an infinite gradient reaches every column of its channel, as NaN where it meets a zero activation
        act, grad = empty_block()
        for column in range(128):
            act[9][column] = 0x38 if column % 2 else 0xB8
        act[9][3] = 0x00
        grad[9][15] = 0x7C
        beats = job(1, *pack_job([(act, grad)]))
        self.assertEqual(nonfinite_beats(beats), list(range(384, 512)))
        self.assertEqual({nonfinite_lanes(beat) for beat in beats[384:]}, {0b1000})
        self.assertEqual(result_value(beats, 15, 127), 0x7F800000)
        self.assertEqual(result_value(beats, 15, 126), 0xFF800000)
        self.assertEqual(result_value(beats, 15, 3), NAN)

    def test_opposite_infinities_across_blocks(self):
        blocks = [empty_block() for _ in range(2)]
        blocks[0][0][0][70] = blocks[1][0][0][70] = 0x38
        blocks[0][1][0][5] = 0x7C
        blocks[1][1][0][5] = 0xFC
        beats = job(2, *pack_job(blocks))
        self.assertEqual(result_value(beats, 5, 70), NAN)
        self.assertEqual(nonfinite_beats(beats), list(range(128, 256)))

    def test_largest_finite_sum(self):
        act = [[0x7E] * 128 for _ in range(128)]
        grad = [[0x7B] * 16 for _ in range(128)]
        beats = job(1, *pack_job([(act, grad)]))
        self.assertEqual(result_value(beats, 0, 0), 0x4F440000)
        self.assertFalse(nonfinite_flag(beats))


if __name__ == "__main__":
    unittest.main()
