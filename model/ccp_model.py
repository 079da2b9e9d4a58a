"""Bit-exact reference model of the CCP decision word."""

import math

SAMPLE_MIN = -4096
SAMPLE_MAX = 4095
COST_MAX = (1 << 48) - 1
QP_MAX = 75


def clip16(value):
    return max(-32768, min(32767, value))


# Blocks

def block_size(size_code):
    return 4 << size_code


def log2_size(size_code):
    return size_code + 2


# Descriptor fields

def unpack_descriptor(descriptor):
    return {
        "size": descriptor & 0x3,
        "qp_cb": (descriptor >> 2) & 0x7F,
        "qp_cr": (descriptor >> 9) & 0x7F,
        "lambda_mantissa": (descriptor >> 16) & 0x7FF,
        "lambda_exponent": (descriptor >> 27) & 0x1F,
    }


def pack_descriptor(size, qp_cb, qp_cr, lambda_mantissa, lambda_exponent):
    assert 0 <= size <= 3 and 0 <= qp_cb <= 127 and 0 <= qp_cr <= 127
    assert 0 <= lambda_mantissa <= 2047 and 0 <= lambda_exponent <= 31
    return size | qp_cb << 2 | qp_cr << 9 | lambda_mantissa << 16 | lambda_exponent << 27


# Least-squares fit

# weight index 0..8 to ResScaleVal, w = v / 8
SCALE_VALUES = (-8, -4, -2, -1, 0, 1, 2, 4, 8)
ZERO_INDEX = 4


def fit_sums(luma, chroma):
    syy = 0
    syc = 0
    for luma_row, chroma_row in zip(luma, chroma):
        for y, c in zip(luma_row, chroma_row):
            syy += y * y
            syc += y * c
    return syy, syc


def weight_rule(syy, syc):
    a = abs(syc)
    if syy == 0 or 16 * a < syy:
        magnitude = 0
    elif 16 * a < 3 * syy:
        magnitude = 1
    elif 8 * a < 3 * syy:
        magnitude = 2
    elif 4 * a < 3 * syy:
        magnitude = 3
    else:
        magnitude = 4
    return ZERO_INDEX - magnitude if syc < 0 else ZERO_INDEX + magnitude


def fit_weight(luma, chroma):
    return weight_rule(*fit_sums(luma, chroma))


def weight_codes(index):
    """Return (log2_res_scale_abs_plus1, res_scale_sign_flag) of a weight index."""
    scale = SCALE_VALUES[index]
    if scale == 0:
        return 0, 0
    return abs(scale).bit_length(), int(scale < 0)


# Forward transform

# HEVC transMatrix, columns 0 to 15 of each of the 32 rows
DCT32_LEFT = (
    ( 64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64),
    ( 90,  90,  88,  85,  82,  78,  73,  67,  61,  54,  46,  38,  31,  22,  13,   4),
    ( 90,  87,  80,  70,  57,  43,  25,   9,  -9, -25, -43, -57, -70, -80, -87, -90),
    ( 90,  82,  67,  46,  22,  -4, -31, -54, -73, -85, -90, -88, -78, -61, -38, -13),
    ( 89,  75,  50,  18, -18, -50, -75, -89, -89, -75, -50, -18,  18,  50,  75,  89),
    ( 88,  67,  31, -13, -54, -82, -90, -78, -46,  -4,  38,  73,  90,  85,  61,  22),
    ( 87,  57,   9, -43, -80, -90, -70, -25,  25,  70,  90,  80,  43,  -9, -57, -87),
    ( 85,  46, -13, -67, -90, -73, -22,  38,  82,  88,  54,  -4, -61, -90, -78, -31),
    ( 83,  36, -36, -83, -83, -36,  36,  83,  83,  36, -36, -83, -83, -36,  36,  83),
    ( 82,  22, -54, -90, -61,  13,  78,  85,  31, -46, -90, -67,   4,  73,  88,  38),
    ( 80,   9, -70, -87, -25,  57,  90,  43, -43, -90, -57,  25,  87,  70,  -9, -80),
    ( 78,  -4, -82, -73,  13,  85,  67, -22, -88, -61,  31,  90,  54, -38, -90, -46),
    ( 75, -18, -89, -50,  50,  89,  18, -75, -75,  18,  89,  50, -50, -89, -18,  75),
    ( 73, -31, -90, -22,  78,  67, -38, -90, -13,  82,  61, -46, -88,  -4,  85,  54),
    ( 70, -43, -87,   9,  90,  25, -80, -57,  57,  80, -25, -90,  -9,  87,  43, -70),
    ( 67, -54, -78,  38,  85, -22, -90,   4,  90,  13, -88, -31,  82,  46, -73, -61),
    ( 64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64),
    ( 61, -73, -46,  82,  31, -88, -13,  90,  -4, -90,  22,  85, -38, -78,  54,  67),
    ( 57, -80, -25,  90,  -9, -87,  43,  70, -70, -43,  87,   9, -90,  25,  80, -57),
    ( 54, -85,  -4,  88, -46, -61,  82,  13, -90,  38,  67, -78, -22,  90, -31, -73),
    ( 50, -89,  18,  75, -75, -18,  89, -50, -50,  89, -18, -75,  75,  18, -89,  50),
    ( 46, -90,  38,  54, -90,  31,  61, -88,  22,  67, -85,  13,  73, -82,   4,  78),
    ( 43, -90,  57,  25, -87,  70,   9, -80,  80,  -9, -70,  87, -25, -57,  90, -43),
    ( 38, -88,  73,  -4, -67,  90, -46, -31,  85, -78,  13,  61, -90,  54,  22, -82),
    ( 36, -83,  83, -36, -36,  83, -83,  36,  36, -83,  83, -36, -36,  83, -83,  36),
    ( 31, -78,  90, -61,   4,  54, -88,  82, -38, -22,  73, -90,  67, -13, -46,  85),
    ( 25, -70,  90, -80,  43,   9, -57,  87, -87,  57,  -9, -43,  80, -90,  70, -25),
    ( 22, -61,  85, -90,  73, -38,  -4,  46, -78,  90, -82,  54, -13, -31,  67, -88),
    ( 18, -50,  75, -89,  89, -75,  50, -18, -18,  50, -75,  89, -89,  75, -50,  18),
    ( 13, -38,  61, -78,  88, -90,  85, -73,  54, -31,   4,  22, -46,  67, -82,  90),
    (  9, -25,  43, -57,  70, -80,  87, -90,  90, -87,  80, -70,  57, -43,  25,  -9),
    (  4, -13,  22, -31,  38, -46,  54, -61,  67, -73,  78, -82,  85, -88,  90, -90),
)


def build_dct32():
    matrix = []
    for k, left in enumerate(DCT32_LEFT):
        sign = -1 if k & 1 else 1
        matrix.append(tuple(left) + tuple(sign * left[31 - n] for n in range(16, 32)))
    return tuple(matrix)


DCT32 = build_dct32()


def dct_matrix(size):
    step = 32 // size
    return tuple(DCT32[k * step][:size] for k in range(size))


DCT = {size: dct_matrix(size) for size in (4, 8, 16, 32)}


def check_dct(dct32=DCT32):
    assert len(dct32) == 32 and all(len(row) == 32 for row in dct32)
    assert all(value == 64 for value in dct32[0])

    # close to the scaled DCT-II basis
    for k in range(1, 32):
        for n in range(32):
            ideal = 64 * math.sqrt(2) * math.cos((2 * n + 1) * k * math.pi / 64)
            assert abs(dct32[k][n] - ideal) < 1.5, (k, n)

    for size in (4, 8, 16, 32):
        matrix = [dct32[k * 32 // size][:size] for k in range(size)]

        # even rows symmetric, odd rows antisymmetric over the N points
        for k in range(size):
            for n in range(size):
                assert matrix[k][size - 1 - n] == (-1) ** k * matrix[k][n], (size, k, n)

        # near-orthogonal rows of near-equal norm
        norm = 64 * 64 * size
        for k in range(size):
            for l in range(k, size):
                dot = sum(p * q for p, q in zip(matrix[k], matrix[l]))
                if k == l:
                    assert abs(dot - norm) <= norm // 512, (size, k)
                else:
                    assert abs(dot) <= norm // 256, (size, k, l)

    # the 4-point matrix and the 8-point odd rows as the standard gives them
    assert [list(dct32[8 * k][:4]) for k in range(4)] == [
        [64, 64, 64, 64], [83, 36, -36, -83], [64, -64, -64, 64], [36, -83, 83, -36]]
    assert [dct32[4 * k][0] for k in (1, 3, 5, 7)] == [89, 75, 50, 18]


check_dct()


def row_transform(samples, size_code):
    size = block_size(size_code)
    matrix = DCT[size]
    shift = log2_size(size_code) + 3
    rounding = 1 << (shift - 1)
    return [[clip16((sum(matrix[k][n] * row[n] for n in range(size)) + rounding) >> shift)
             for k in range(size)]
            for row in samples]


def column_transform(rows, size_code):
    size = block_size(size_code)
    matrix = DCT[size]
    shift = log2_size(size_code) + 6
    rounding = 1 << (shift - 1)
    return [[clip16((sum(matrix[v][r] * rows[r][k] for r in range(size)) + rounding) >> shift)
             for k in range(size)]
            for v in range(size)]


def forward_transform(samples, size_code):
    """Coefficients indexed [vertical][horizontal] frequency, so X(x, y) is coefficients[y][x]."""
    return column_transform(row_transform(samples, size_code), size_code)


# Candidates

def candidate_list(fitted, neighbours_off=False):
    wanted = [ZERO_INDEX, fitted] if neighbours_off else [ZERO_INDEX, fitted, fitted - 1, fitted + 1]
    candidates = []
    for index in wanted:
        if 0 <= index <= 8 and index not in candidates:
            candidates.append(index)
    return candidates


# Scan order

def diagonal_scan(width):
    order = []
    for diagonal in range(2 * width - 1):
        for y in range(min(diagonal, width - 1), max(0, diagonal - width + 1) - 1, -1):
            order.append((diagonal - y, y))
    return order


SCAN4 = tuple(diagonal_scan(4))


def reverse_scan_positions(size_code):
    """(x, y) of every coefficient, grouped by sub-block, each group in reverse scan order."""
    groups = []
    for sub_x, sub_y in reversed(diagonal_scan(block_size(size_code) // 4)):
        groups.append([(4 * sub_x + x, 4 * sub_y + y) for x, y in reversed(SCAN4)])
    return groups


# Scoring a candidate

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)


def quantize(a, qp, size_code, events=None):
    """Dead-zone level and reconstruction of a magnitude a, for QP' already clamped."""
    per, rem = divmod(qp, 6)
    qbits = 15 + per - size_code
    level = (a * QUANT_SCALE[rem] + (171 << (qbits - 9))) >> qbits
    if level > 32767:
        level = 32767
        note(events, "level_clamp")
    recon = (((level * DEQUANT_SCALE[rem]) << (per + 4)) + (1 << (size_code + 8))) >> (size_code + 9)
    if recon > 32767:
        recon = 32767
        note(events, "recon_clamp")
    return level, recon


def rice(remainder, k):
    if remainder < (3 << k):
        return (remainder >> k) + 1 + k
    lx = (remainder - (3 << k) + (1 << k)).bit_length() - 1
    return 4 + 2 * lx - k


def level_bits(level, k):
    if level == 0:
        return 1
    if level == 1:
        return 3
    if level == 2:
        return 4
    return 4 + rice(level - 3, k)


def sub_block_bits(levels, events=None):
    """Bits of one sub-block, levels given in reverse scan order."""
    if not any(levels):
        return 1
    bits = 1
    k = 0
    for level in levels:
        if level >= 3 and level - 3 >= (3 << k):
            note(events, "rice_escape")
        bits += level_bits(level, k)
        if level > (3 << k):
            k = min(k + 1, 4)
            if k == 4:
                note(events, "rice_k4")
    return bits


def score(luma_coefficients, chroma_coefficients, scale, qp, size_code, events=None):
    """Return (D, R) of one candidate."""
    qp = min(qp, QP_MAX)
    distortion = 0
    rate = 0
    for group in reverse_scan_positions(size_code):
        levels = []
        for x, y in group:
            d = chroma_coefficients[y][x] - ((scale * luma_coefficients[y][x]) >> 3)
            a = abs(d)
            level, recon = quantize(a, qp, size_code, events)
            distortion += (a - recon) ** 2
            levels.append(level)
        rate += sub_block_bits(levels, events)
    return distortion, rate


# Cost

def saturate(value, events=None, name=None):
    if value > COST_MAX:
        note(events, name)
        return COST_MAX
    return value


def cost(distortion, rate, size_code, lambda_mantissa, lambda_exponent, events=None):
    scaled_distortion = saturate(distortion << (2 * size_code), events, "distortion_saturated")
    lambda_rate = saturate(((rate * lambda_mantissa) << lambda_exponent) >> 8, events,
                           "lambda_rate_saturated")
    return saturate(scaled_distortion + lambda_rate, events, "cost_saturated")


# Cost encoding

def encode_cost(value):
    if value < (1 << 15):
        return value
    exponent = value.bit_length() - 15
    if exponent > 31:
        return 0xFFFFF
    return exponent << 15 | (value >> exponent)


# Decision word

def note(events, name):
    if events is not None:
        events.add(name)


def decide_component(luma_coefficients, chroma_coefficients, candidates, qp, size_code,
                     lambda_mantissa, lambda_exponent, events=None):
    """Return (winning weight index, winning cost, costs of all candidates)."""
    costs = []
    for index in candidates:
        distortion, rate = score(luma_coefficients, chroma_coefficients, SCALE_VALUES[index],
                                 qp, size_code, events)
        costs.append(cost(distortion, rate, size_code, lambda_mantissa, lambda_exponent, events))
    best = min(range(len(candidates)), key=lambda position: (costs[position], position))
    return candidates[best], costs[best], costs


def analyse(luma, cb, cr, descriptor, neighbours_off=False, events=None):
    """Every intermediate of a block's decision, for the generator and the tests."""
    fields = unpack_descriptor(descriptor)
    size_code = fields["size"]
    size = block_size(size_code)
    for component in (luma, cb, cr):
        assert len(component) == size and all(len(row) == size for row in component)
        assert all(SAMPLE_MIN <= value <= SAMPLE_MAX for row in component for value in row)

    if not any(value for row in luma for value in row):
        note(events, "zero_luma")
    luma_coefficients = forward_transform(luma, size_code)

    result = {"size": size_code}
    for name, chroma, qp in (("cb", cb, fields["qp_cb"]), ("cr", cr, fields["qp_cr"])):
        if qp > QP_MAX:
            note(events, "qp_clamped")
        fitted = fit_weight(luma, chroma)
        candidates = candidate_list(fitted, neighbours_off)
        chosen, best_cost, costs = decide_component(
            luma_coefficients, forward_transform(chroma, size_code), candidates, qp, size_code,
            fields["lambda_mantissa"], fields["lambda_exponent"], events)
        if encode_cost(best_cost) == 0xFFFFF:
            note(events, "cost_all_ones")
        result[name] = {"fitted": fitted, "candidates": candidates, "costs": costs,
                        "chosen": chosen, "cost": best_cost}
    return result


def decision_word(tag, cb_index, cr_index, cb_cost, cr_cost):
    cb_abs, cb_sign = weight_codes(cb_index)
    cr_abs, cr_sign = weight_codes(cr_index)
    return (tag & 0xFFFF
            | cb_abs << 16 | cb_sign << 19
            | cr_abs << 20 | cr_sign << 23
            | encode_cost(cb_cost) << 24
            | encode_cost(cr_cost) << 44)


def decide(luma, cb, cr, descriptor, tag, neighbours_off=False, events=None):
    """64-bit decision word of one block; samples are N x N lists of rows."""
    result = analyse(luma, cb, cr, descriptor, neighbours_off, events)
    return decision_word(tag, result["cb"]["chosen"], result["cr"]["chosen"],
                         result["cb"]["cost"], result["cr"]["cost"])
