from fractions import Fraction
import math

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

TILES = 16
ENTRIES = 8
CHANNELS = 16
COLUMNS = 128
ACT_BEATS = 512
GRAD_BEATS = 256
RESULT_BEATS = 512

# products are held as signed integers in units of 2^-25, the weight of the smallest product
PRODUCT_SCALE = -25

NAN_FLAG = 4
POSITIVE_FLAG = 1
NEGATIVE_FLAG = 2


def e4m3_fields(byte):
    sign = byte >> 7
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    significand = (8 if exponent else 0) | mantissa
    return sign, exponent, significand


def e5m2_fields(byte):
    sign = byte >> 7
    exponent = (byte >> 2) & 0x1F
    mantissa = byte & 0x3
    significand = (4 if exponent else 0) | mantissa
    return sign, exponent, significand


def e4m3_is_nan(byte):
    return byte & 0x7F == 0x7F


def e5m2_is_nan(byte):
    return byte & 0x7F > 0x7C


def e5m2_is_infinite(byte):
    return byte & 0x7F == 0x7C


def decode_e4m3(byte):
    if e4m3_is_nan(byte):
        return math.nan
    sign, exponent, significand = e4m3_fields(byte)
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 10)
    return -value if sign else value


def decode_e5m2(byte):
    if e5m2_is_nan(byte):
        return math.nan
    if e5m2_is_infinite(byte):
        return -math.inf if byte >> 7 else math.inf
    sign, exponent, significand = e5m2_fields(byte)
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 17)
    return -value if sign else value


def decode_fp32(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return math.nan
        return -math.inf if bits >> 31 else math.inf
    if exponent:
        value = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    else:
        value = Fraction(fraction) * Fraction(2) ** -149
    return -value if bits >> 31 else value


def round_fp32(number, scale):
    # number * 2^scale to binary32, nearest even; exact zero is +0, tiny results flush to a signed zero
    if number == 0:
        return 0
    sign = 0x80000000 if number < 0 else 0
    magnitude = abs(number)
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
        scale += shift
    else:
        quotient = magnitude << (24 - length)
        scale -= 24 - length
    biased = scale + 150
    if biased >= 255:
        return sign | POSITIVE_INFINITY
    if biased <= 0:
        return sign
    return sign | biased << 23 | (quotient & 0x7FFFFF)


def product_entry(act, grad):
    if e4m3_is_nan(act) or e5m2_is_nan(grad):
        return NAN_FLAG, 0
    act_sign, act_exponent, act_significand = e4m3_fields(act)
    grad_sign, grad_exponent, grad_significand = e5m2_fields(grad)
    negative = act_sign ^ grad_sign
    if e5m2_is_infinite(grad):
        if act_significand == 0:
            return NAN_FLAG, 0
        return (NEGATIVE_FLAG if negative else POSITIVE_FLAG), 0
    product = act_significand * grad_significand
    shift = max(act_exponent, 1) + max(grad_exponent, 1) - 27 - PRODUCT_SCALE
    value = product << shift
    return 0, -value if negative else value


def build_tables():
    flags = [0] * 65536
    values = [0] * 65536
    for act in range(256):
        for grad in range(256):
            flags[act << 8 | grad], values[act << 8 | grad] = product_entry(act, grad)
    return flags, values


PRODUCT_FLAGS, PRODUCT_VALUES = build_tables()


def special_result(flags):
    if flags & NAN_FLAG or flags == POSITIVE_FLAG | NEGATIVE_FLAG:
        return CANONICAL_NAN
    return NEGATIVE_INFINITY if flags == NEGATIVE_FLAG else POSITIVE_INFINITY


def sum_products(values):
    largest = 0
    for value in values:
        if value > largest:
            largest = value
        elif -value > largest:
            largest = -value
    if largest == 0:
        return 0

    # truncate each magnitude below 2^(E-26), E being the exponent of the largest product
    shift = largest.bit_length() - 27
    if shift <= 0:
        return round_fp32(sum(values), PRODUCT_SCALE)
    total = 0
    for value in values:
        if value >= 0:
            total += value >> shift
        else:
            total -= -value >> shift
    return round_fp32(total, PRODUCT_SCALE + shift)


def column_dot(act_bytes, grad_bytes):
    flags = 0
    values = []
    for act, grad in zip(act_bytes, grad_bytes):
        index = act << 8 | grad
        flags |= PRODUCT_FLAGS[index]
        values.append(PRODUCT_VALUES[index])
    if flags:
        return special_result(flags)
    return sum_products(values)


def fp32_add(a_bits, b_bits):
    a_exponent = (a_bits >> 23) & 0xFF
    b_exponent = (b_bits >> 23) & 0xFF
    a_sign = a_bits >> 31
    b_sign = b_bits >> 31

    # specials
    if a_exponent == 0xFF or b_exponent == 0xFF:
        if (a_exponent == 0xFF and a_bits & 0x7FFFFF) or (b_exponent == 0xFF and b_bits & 0x7FFFFF):
            return CANONICAL_NAN
        if a_exponent == 0xFF and b_exponent == 0xFF:
            return a_bits if a_sign == b_sign else CANONICAL_NAN
        return a_bits if a_exponent == 0xFF else b_bits

    # subnormal operands count as zeros of their sign
    if a_exponent == 0 and b_exponent == 0:
        return 0x80000000 if a_sign and b_sign else 0
    if a_exponent == 0:
        return b_bits
    if b_exponent == 0:
        return a_bits

    a_value = (a_bits & 0x7FFFFF) | 0x800000
    b_value = (b_bits & 0x7FFFFF) | 0x800000
    if a_sign:
        a_value = -a_value
    if b_sign:
        b_value = -b_value
    lower = min(a_exponent, b_exponent)
    total = (a_value << (a_exponent - lower)) + (b_value << (b_exponent - lower))
    return round_fp32(total, lower - 150)


def chain(tile_columns):
    accumulator = 0
    for column in tile_columns:
        accumulator = fp32_add(accumulator, column)
    return accumulator


def unpack_act_block(beats):
    # act[column][entry]
    act = [[0] * 128 for _ in range(COLUMNS)]
    for n, beat in enumerate(beats):
        tile = n >> 5
        quad = n & 31
        data = beat.to_bytes(32, "little")
        for j in range(4):
            column = act[4 * quad + j]
            for e in range(8):
                column[8 * tile + e] = data[8 * j + e]
    return act


def unpack_grad_block(beats):
    # grad[channel][entry]
    grad = [[0] * 128 for _ in range(CHANNELS)]
    for m, beat in enumerate(beats):
        group = m >> 6
        tile = (m >> 2) & 15
        row = m & 3
        data = beat.to_bytes(8, "little")
        for h in range(2):
            for j in range(4):
                grad[4 * group + j][8 * tile + 2 * row + h] = data[4 * h + j]
    return grad


def pack_act_block(act):
    beats = []
    for n in range(ACT_BEATS):
        tile = n >> 5
        quad = n & 31
        data = bytes(act[4 * quad + j][8 * tile + e] for j in range(4) for e in range(8))
        beats.append(int.from_bytes(data, "little"))
    return beats


def pack_grad_block(grad):
    beats = []
    for m in range(GRAD_BEATS):
        group = m >> 6
        tile = (m >> 2) & 15
        row = m & 3
        data = bytes(grad[4 * group + j][8 * tile + 2 * row + h] for h in range(2) for j in range(4))
        beats.append(int.from_bytes(data, "little"))
    return beats


def block_chains(act, grad):
    # result[channel][column] of one block
    flags_table = PRODUCT_FLAGS
    values_table = PRODUCT_VALUES
    result = []
    for channel in range(CHANNELS):
        grad_row = grad[channel]
        row = [0] * COLUMNS
        for column in range(COLUMNS):
            act_row = act[column]
            accumulator = 0
            for tile in range(TILES):
                base = 8 * tile
                flags = 0
                values = []
                for e in range(base, base + 8):
                    index = act_row[e] << 8 | grad_row[e]
                    flags |= flags_table[index]
                    values.append(values_table[index])
                if flags:
                    dot = special_result(flags)
                else:
                    dot = sum_products(values)
                accumulator = fp32_add(accumulator, dot)
            row[column] = accumulator
        result.append(row)
    return result


def job_matrix(num_blocks, act_beats, grad_beats):
    if num_blocks < 1:
        raise ValueError("a job has at least one block")
    if len(act_beats) != num_blocks * ACT_BEATS or len(grad_beats) != num_blocks * GRAD_BEATS:
        raise ValueError("beat count does not match the block count")
    accumulated = None
    for block in range(num_blocks):
        act = unpack_act_block(act_beats[block * ACT_BEATS:(block + 1) * ACT_BEATS])
        grad = unpack_grad_block(grad_beats[block * GRAD_BEATS:(block + 1) * GRAD_BEATS])
        chains = block_chains(act, grad)
        if accumulated is None:
            accumulated = chains
        else:
            accumulated = [[fp32_add(accumulated[c][k], chains[c][k]) for k in range(COLUMNS)]
                           for c in range(CHANNELS)]
    return accumulated


def result_beats(result):
    beats = []
    for group in range(4):
        for column in range(COLUMNS):
            beat = 0
            for j in range(4):
                beat |= result[4 * group + j][column] << (32 * j)
            beats.append(beat)
    return beats


def job(num_blocks, act_beats, grad_beats):
    return result_beats(job_matrix(num_blocks, act_beats, grad_beats))


def is_nonfinite(word):
    return (word >> 23) & 0xFF == 0xFF


def nonfinite_lanes(beat):
    mask = 0
    for lane in range(4):
        if is_nonfinite((beat >> (32 * lane)) & 0xFFFFFFFF):
            mask |= 1 << lane
    return mask


def nonfinite_beats(beats):
    return [index for index, beat in enumerate(beats) if nonfinite_lanes(beat)]


def nonfinite_flag(beats, cleared=0):
    # STATUS.NONFINITE when DONE reads 1, the flag having last been cleared before beat `cleared` was taken
    return any(nonfinite_lanes(beat) for beat in beats[cleared:])
