"""Unit checks of the reference model against hand-computed values."""

import pytest

import ccp_model as model


def wrong(*values):
    """A deliberately wrong expectation, which must fail."""
    return pytest.param(*values, marks=pytest.mark.xfail(strict=True, raises=AssertionError))


# Least-squares fit

@pytest.mark.parametrize("syy, syc, index", [
    (0, 0, 4),
    (0, 1000, 4),
    (16, 0, 4),
    (17, 1, 4),
    (16, 1, 5),
    (16, -1, 3),
    (16, 2, 5),
    (16, 3, 6),
    (16, 5, 6),
    (16, 6, 7),
    (16, -6, 1),
    (16, 11, 7),
    (16, 12, 8),
    (16, -12, 0),
    (16, 100, 8),
    wrong(16, 3, 5),
])
def test_weight_rule(syy, syc, index):
    assert model.weight_rule(syy, syc) == index


@pytest.mark.parametrize("luma, chroma, sums, index", [
    ([[1, -2], [0, 0]], [[3, 4], [0, 7]], (5, -5), 0),
    ([[4, 0], [0, 0]], [[1, -4095], [0, 0]], (16, 4), 6),
    wrong([[1, -2], [0, 0]], [[3, 4], [0, 7]], (5, -5), 8),
])
def test_fit_sums(luma, chroma, sums, index):
    assert model.fit_sums(luma, chroma) == sums
    assert model.fit_weight(luma, chroma) == index


@pytest.mark.parametrize("index, codes", [
    (0, (4, 1)), (1, (3, 1)), (2, (2, 1)), (3, (1, 1)), (4, (0, 0)),
    (5, (1, 0)), (6, (2, 0)), (7, (3, 0)), (8, (4, 0)),
    wrong(3, (0, 1)),
])
def test_weight_codes(index, codes):
    assert model.weight_codes(index) == codes


# Forward transform

@pytest.mark.parametrize("row, expected", [
    ([10, 20, 30, 40], [200, -89, 0, -8]),
    ([100, 100, 100, 100], [800, 0, 0, 0]),
    ([-4096, 4095, -4096, 4095], [-4, -12031, 0, -30460]),
    wrong([10, 20, 30, 40], [200, -88, 0, -7]),
])
def test_dct4_row(row, expected):
    assert model.row_transform([row] * 4, 0)[0] == expected


@pytest.mark.parametrize("size_code, value, dc", [
    (0, 100, 800),
    (3, 4095, 32760),
    (3, -4096, -32768),
    (2, -1, -8),
    wrong(2, -1, -7),
])
def test_flat_block(size_code, value, dc):
    size = model.block_size(size_code)
    coefficients = model.forward_transform([[value] * size for _ in range(size)], size_code)
    assert coefficients[0][0] == dc
    assert all(coefficient == 0 for row in coefficients for coefficient in row[1:])
    assert all(row[0] == 0 for row in coefficients[1:])


def corrupted(k, n, value):
    matrix = [list(row) for row in model.DCT32]
    matrix[k][n] = value
    return matrix


@pytest.mark.parametrize("matrix", [
    model.DCT32,
    wrong(corrupted(5, 3, -31)),
    wrong(corrupted(0, 7, 90)),
    wrong(corrupted(12, 20, 75)),
])
def test_dct_matrix_checks(matrix):
    model.check_dct(matrix)


@pytest.mark.parametrize("size, k, row", [
    (32, 1, (90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4,
             -4, -13, -22, -31, -38, -46, -54, -61, -67, -73, -78, -82, -85, -88, -90, -90)),
    (16, 15, (9, -25, 43, -57, 70, -80, 87, -90, 90, -87, 80, -70, 57, -43, 25, -9)),
    (8, 1, (89, 75, 50, 18, -18, -50, -75, -89)),
    wrong(8, 3, (75, -18, -89, -50, -50, -89, -18, 75)),
])
def test_matrix_rows(size, k, row):
    assert model.DCT[size][k] == row


# Candidates

@pytest.mark.parametrize("fitted, neighbours_off, scales", [
    (0, False, [0, -8, -4]),
    (1, False, [0, -4, -8, -2]),
    (2, False, [0, -2, -4, -1]),
    (3, False, [0, -1, -2]),
    (4, False, [0, -1, 1]),
    (5, False, [0, 1, 2]),
    (6, False, [0, 2, 1, 4]),
    (7, False, [0, 4, 2, 8]),
    (8, False, [0, 8, 4]),
    (0, True, [0, -8]),
    (1, True, [0, -4]),
    (2, True, [0, -2]),
    (3, True, [0, -1]),
    (4, True, [0]),
    (5, True, [0, 1]),
    (6, True, [0, 2]),
    (7, True, [0, 4]),
    (8, True, [0, 8]),
    wrong(3, False, [0, -1, -2, 0]),
    wrong(4, True, [0, 0]),
])
def test_candidates(fitted, neighbours_off, scales):
    candidates = model.candidate_list(fitted, neighbours_off)
    assert [model.SCALE_VALUES[index] for index in candidates] == scales


# Scan order

@pytest.mark.parametrize("order", [
    ((0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
     (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)),
    wrong(((0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2), (3, 0), (2, 1),
           (1, 2), (0, 3), (3, 1), (2, 2), (1, 3), (3, 2), (2, 3), (3, 3))),
])
def test_scan4(order):
    assert model.SCAN4 == order


@pytest.mark.parametrize("size_code, first_positions", [
    (0, [(3, 3)]),
    (1, [(7, 7), (7, 3), (3, 7), (3, 3)]),
    wrong(1, [(7, 7), (3, 7), (7, 3), (3, 3)]),
])
def test_sub_block_order(size_code, first_positions):
    groups = model.reverse_scan_positions(size_code)
    assert [group[0] for group in groups] == first_positions
    assert groups[-1][-1] == (0, 0)
    assert groups[0][:4] == [(4 * (first_positions[0][0] // 4) + x, 4 * (first_positions[0][1] // 4) + y)
                             for x, y in ((3, 3), (3, 2), (2, 3), (3, 1))]


# Quantization and reconstruction

@pytest.mark.parametrize("a, qp, size_code, level, recon", [
    (0, 4, 0, 0, 0),
    (1, 4, 0, 0, 0),
    (2, 4, 0, 1, 2),
    (3, 4, 0, 1, 2),
    (100, 4, 0, 50, 100),
    (101, 4, 0, 50, 100),
    (32768, 0, 3, 32767, 5120),
    (32760, 75, 3, 36, 32767),
    wrong(3, 4, 0, 2, 4),
])
def test_quantize(a, qp, size_code, level, recon):
    assert model.quantize(a, qp, size_code) == (level, recon)


@pytest.mark.parametrize("qp, same_as", [(76, 75), (127, 75), wrong(127, 74)])
def test_qp_clamped_at_75(qp, same_as):
    luma = model.forward_transform([[3000, -2000, 500, 7]] * 4, 0)
    chroma = model.forward_transform([[-900, 1200, 0, 33]] * 4, 0)
    assert model.score(luma, chroma, 2, qp, 0) == model.score(luma, chroma, 2, same_as, 0)


# Rate

@pytest.mark.parametrize("remainder, k, bits", [
    (0, 0, 1),
    (2, 0, 3),
    (3, 0, 4),
    (4, 0, 6),
    (5, 0, 6),
    (6, 0, 8),
    (5, 1, 4),
    (6, 1, 5),
    (7, 1, 5),
    (9, 1, 7),
    (10, 1, 7),
    (11, 2, 5),
    (12, 2, 6),
    (47, 4, 7),
    (48, 4, 8),
    (32764, 0, 32),
    wrong(3, 0, 5),
    wrong(48, 4, 7),
])
def test_rice(remainder, k, bits):
    assert model.rice(remainder, k) == bits


def coeff_abs_level_remaining_length(value, k, prefix_limit=3):
    """Length of the code as the HEVC test model writes it, prefix then suffix."""
    if value < (prefix_limit << k):
        return (value >> k) + 1 + k
    length = k
    value -= prefix_limit << k
    while value >= (1 << length):
        value -= 1 << length
        length += 1
    return prefix_limit + length + 1 - k + length


@pytest.mark.parametrize("prefix_limit", [3, wrong(4)])
@pytest.mark.parametrize("k", range(5))
def test_rice_matches_binarization(k, prefix_limit):
    for remainder in range(3000):
        assert model.rice(remainder, k) == coeff_abs_level_remaining_length(remainder, k, prefix_limit)


@pytest.mark.parametrize("level, k, bits", [
    (0, 0, 1), (1, 0, 3), (2, 0, 4), (3, 0, 5), (4, 0, 6), (3, 2, 7),
    wrong(2, 0, 5),
])
def test_level_bits(level, k, bits):
    assert model.level_bits(level, k) == bits


@pytest.mark.parametrize("levels, bits", [
    ([0] * 16, 1),
    ([1] + [0] * 15, 19),
    ([5, 4] + [0] * 14, 28),
    ([20] * 5 + [0] * 11, 71),
    ([4, 3] + [0] * 14, 27),
    wrong([5, 4] + [0] * 14, 29),
])
def test_sub_block_bits(levels, bits):
    assert model.sub_block_bits(levels) == bits


# Cost and its encoding

@pytest.mark.parametrize("distortion, rate, size_code, mantissa, exponent, expected", [
    (10, 3, 2, 256, 10, 3232),
    (0, 5, 0, 1024, 10, 20480),
    (7, 100, 1, 0, 31, 28),
    (1, 1, 0, 1, 0, 1),
    (0, 40000, 3, 2047, 31, (1 << 48) - 1),
    wrong(10, 3, 2, 256, 10, 3082),
])
def test_cost(distortion, rate, size_code, mantissa, exponent, expected):
    assert model.cost(distortion, rate, size_code, mantissa, exponent) == expected


@pytest.mark.parametrize("value, code", [
    (0, 0x00000),
    (1, 0x00001),
    (32767, 0x07FFF),
    (32768, 0x0C000),
    (65535, 0x0FFFF),
    (65536, 0x14000),
    ((1 << 45), 0xFC000),
    ((1 << 46) - 1, 0xFFFFF),
    ((1 << 46), 0xFFFFF),
    ((1 << 48) - 1, 0xFFFFF),
    wrong(32768, 0x08000),
    wrong((1 << 46) - 1, 0xF7FFF),
])
def test_encode_cost(value, code):
    assert model.encode_cost(value) == code


def encode_with_wrapping_exponent(value):
    if value < (1 << 15):
        return value
    exponent = value.bit_length() - 15
    return (exponent & 31) << 15 | (value >> exponent)


@pytest.mark.parametrize("encode", [model.encode_cost, wrong(encode_with_wrapping_exponent)])
def test_encode_cost_monotonic(encode):
    values = sorted({(1 << bits) + offset for bits in range(48) for offset in (-1, 0, 1, 12345)})
    codes = [encode(value) for value in values if 0 <= value < 1 << 48]
    assert codes == sorted(codes)


# Decision word

FLAT = [[100] * 4 for _ in range(4)]
ZERO = [[0] * 4 for _ in range(4)]


@pytest.mark.parametrize("luma, cb, cr, descriptor, tag, word", [
    # lambda 1: Cb takes weight 1 with an empty sub-block, Cr keeps weight 0
    (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 1024, 10), 0x00C5, 0x01000010000400C5),
    # lambda 0 and exact reconstruction: every candidate costs 0, so weight 0 wins the tie
    (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 0, 0), 0xBEEF, 0x000000000000BEEF),
    # all zero: one bit per block at lambda 1/4
    (ZERO, ZERO, ZERO, model.pack_descriptor(0, 30, 30, 256, 0), 0xFFFF, 0x000010000100FFFF),
    wrong(FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 0, 0), 0xBEEF, 0x000000000004BEEF),
])
@pytest.mark.parametrize("neighbours_off", [False, True])
def test_decision_word(luma, cb, cr, descriptor, tag, word, neighbours_off):
    assert model.decide(luma, cb, cr, descriptor, tag, neighbours_off) == word


@pytest.mark.parametrize("sixteenths", [11, wrong(10)])
def test_neighbours_off_drops_neighbours(sixteenths):
    # Cb at 11/16 of luma fits 1/2, and at QP' 50 the upper neighbour 1 is cheaper
    luma = [[400, -400, 400, -400], [-400, 400, -400, 400]] * 2
    cb = [[value * sixteenths // 16 for value in row] for row in luma]
    descriptor = model.pack_descriptor(0, 50, 50, 1024, 10)
    full = model.analyse(luma, cb, ZERO, descriptor)["cb"]
    reduced = model.analyse(luma, cb, ZERO, descriptor, neighbours_off=True)["cb"]
    assert full["fitted"] == reduced["fitted"] == 7
    assert full["candidates"] == [4, 7, 6, 8] and reduced["candidates"] == [4, 7]
    assert full["costs"][:2] == reduced["costs"]
    assert (full["chosen"], reduced["chosen"]) == (8, 7)
    word = model.decide(luma, cb, ZERO, descriptor, 0)
    assert (word >> 16) & 0xF == 4
    assert (model.decide(luma, cb, ZERO, descriptor, 0, neighbours_off=True) >> 16) & 0xF == 3
