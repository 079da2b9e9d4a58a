#!/usr/bin/env python3
"""Writes every test case under tests/cases/ from fixed seeds."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccp_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

SEEDS = {
    "workload": 7101,
    "latency": 7102,
    "ctu": 7103,
    "sizes": 7104,
    "extremes": 7105,
    "random": 7106,
}

# bit 0 of the flags word: run the case with NEIGHBOURS_OFF = 1 as well
ALSO_NEIGHBOURS_OFF = {"workload": 0, "latency": 1, "ctu": 0, "sizes": 1, "extremes": 1, "random": 1}

WEIGHTS = {index: model.SCALE_VALUES[index] / 8 for index in range(9)}


class Block:
    def __init__(self, size_code, luma, cb, cr, descriptor, tag):
        self.size_code = size_code
        self.luma = luma
        self.cb = cb
        self.cr = cr
        self.descriptor = descriptor
        self.tag = tag

    def analyse(self, neighbours_off=False, events=None):
        return model.analyse(self.luma, self.cb, self.cr, self.descriptor, neighbours_off, events)

    def decide(self, neighbours_off=False):
        return model.decide(self.luma, self.cb, self.cr, self.descriptor, self.tag, neighbours_off)


# Residual content

def clip13(value):
    return max(model.SAMPLE_MIN, min(model.SAMPLE_MAX, value))


def noise(rng, size, deviation):
    return [[clip13(round(rng.gauss(0, deviation))) for _ in range(size)] for _ in range(size)]


def textured(rng, size, amplitude, deviation, terms=4):
    """Low-frequency cosine patterns plus noise, like an inter residual."""
    patterns = []
    for _ in range(terms):
        patterns.append((rng.uniform(-amplitude, amplitude), rng.randint(0, 3), rng.randint(0, 3),
                         rng.uniform(0, math.pi), rng.uniform(0, math.pi)))
    block = []
    for r in range(size):
        row = []
        for c in range(size):
            value = rng.gauss(0, deviation)
            for gain, u, v, phase_x, phase_y in patterns:
                value += (gain * math.cos(math.pi * u * (c + 0.5) / size + phase_x)
                          * math.cos(math.pi * v * (r + 0.5) / size + phase_y))
            row.append(clip13(round(value)))
        block.append(row)
    return block


def scaled(rng, luma, weight, deviation):
    return [[clip13(round(weight * y + rng.gauss(0, deviation))) for y in row] for row in luma]


def lambda_fields(qp, factor=1.0):
    """Exponent and mantissa of the usual encoder lambda, 0.57 * 2^((QP' - 12) / 3)."""
    value = factor * 0.57 * 2 ** ((min(qp, model.QP_MAX) - 12) / 3)
    exponent = max(0, math.floor(math.log2(value)))
    mantissa = round(value * 2 ** (10 - exponent))
    if mantissa > 2047:
        exponent += 1
        mantissa = round(value * 2 ** (10 - exponent))
    return min(mantissa, 2047), exponent


def descriptor_for(size_code, qp_cb, qp_cr, factor=1.0):
    mantissa, exponent = lambda_fields(qp_cb, factor)
    return model.pack_descriptor(size_code, qp_cb, qp_cr, mantissa, exponent)


def correlated_block(rng, size_code, cb_weight, cr_weight, qp_cb, qp_cr, tag,
                     amplitude=400, deviation=60, chroma_deviation=40):
    size = model.block_size(size_code)
    luma = textured(rng, size, amplitude, deviation)
    cb = scaled(rng, luma, cb_weight, chroma_deviation)
    cr = scaled(rng, luma, cr_weight, chroma_deviation)
    return Block(size_code, luma, cb, cr, descriptor_for(size_code, qp_cb, qp_cr), tag)


def fitted_pair(block):
    return model.fit_weight(block.luma, block.cb), model.fit_weight(block.luma, block.cr)


def disagrees(block):
    result = block.analyse()
    return any(result[name]["fitted"] != result[name]["chosen"] for name in ("cb", "cr"))


# Cases

def case_workload(rng):
    # four candidates per component in the first eight blocks, repeats in the last four
    plan = [(6, 1), (2, 7), (7, 2), (1, 6), (6, 7), (2, 1), (7, 6), (1, 2),
            (4, 5), (3, 8), (0, 4), (5, 3)]
    blocks = []
    for number, (cb_index, cr_index) in enumerate(plan):
        qp = rng.randint(28, 40)
        block = correlated_block(rng, 3, WEIGHTS[cb_index], WEIGHTS[cr_index], qp, qp + rng.randint(-2, 2),
                                 0x5700 + number)
        assert fitted_pair(block) == (cb_index, cr_index), number
        blocks.append(block)
    lengths = [len(model.candidate_list(cb_index)) + len(model.candidate_list(cr_index))
               for cb_index, cr_index in plan]
    assert lengths == [8] * 8 + [6] * 4
    return blocks


def case_latency(rng):
    # The last two fit -1/8 on one component and hold six candidates, as the first and third do.
    # Their zero weight is the upper neighbour, and listing it twice would cost a round.
    plan = [(4, 4), (6, 2), (8, 0), (5, 7), (3, 1), (7, 6), (3, 0), (4, 3)]
    blocks = []
    for number, (cb_index, cr_index) in enumerate(plan):
        qp = rng.randint(20, 45)
        block = correlated_block(rng, 0, WEIGHTS[cb_index], WEIGHTS[cr_index], qp, qp, 0x1a70 + number,
                                 chroma_deviation=10)
        assert fitted_pair(block) == (cb_index, cr_index), number
        blocks.append(block)
    lengths = [len(model.candidate_list(cb_index)) + len(model.candidate_list(cr_index))
               for cb_index, cr_index in plan]
    assert lengths == [6, 8, 6, 7, 7, 8, 6, 6]
    return blocks


def z_order(size):
    """(row, column) of the 4-sample units of a square of the given size, in z-order."""
    if size == 4:
        return [(0, 0)]
    half = size // 2
    order = []
    for row_offset, column_offset in ((0, 0), (0, half), (half, 0), (half, half)):
        order += [(row + row_offset, column + column_offset) for row, column in z_order(half)]
    return order


def case_ctu(rng):
    blocks = []
    kinds = [3, 2, 1, 0]
    for area in range(2):
        # 64 x 64 areas of texture with one weight pair per quadrant
        qp = 30 + 8 * area
        luma = textured(rng, 64, 500, 80, terms=6)
        cb = [[0] * 64 for _ in range(64)]
        cr = [[0] * 64 for _ in range(64)]
        weight_pairs = [(6, 2), (7, 3), (5, 8), (1, 4)] if area == 0 else [(2, 7), (4, 6), (8, 5), (3, 0)]
        for quadrant, (top, left) in enumerate(((0, 0), (0, 32), (32, 0), (32, 32))):
            cb_weight, cr_weight = (WEIGHTS[index] for index in weight_pairs[quadrant])
            for r in range(top, top + 32):
                for c in range(left, left + 32):
                    cb[r][c] = clip13(round(cb_weight * luma[r][c] + rng.gauss(0, 50)))
                    cr[r][c] = clip13(round(cr_weight * luma[r][c] + rng.gauss(0, 50)))

        # quadrant kinds rotate by one between the areas
        rotation = kinds[area:] + kinds[:area]
        for quadrant, (top, left) in enumerate(((0, 0), (0, 32), (32, 0), (32, 32))):
            size_code = rotation[quadrant]
            size = model.block_size(size_code)
            for row, column in z_order(32):
                if row % size or column % size:
                    continue
                r0 = top + row
                c0 = left + column

                def cut(plane):
                    return [plane[r][c0:c0 + size] for r in range(r0, r0 + size)]

                descriptor = descriptor_for(size_code, qp, qp + 1)
                blocks.append(Block(size_code, cut(luma), cut(cb), cut(cr), descriptor, rng.getrandbits(16)))

    counts = [sum(1 for block in blocks if block.size_code == size_code) for size_code in range(4)]
    assert counts == [128, 32, 8, 2], counts
    assert [block.size_code for block in blocks[:2]] == [3, 2] and blocks[85].size_code == 2
    return blocks


def case_sizes(rng):
    blocks = []
    for size_code in range(4):
        agreeing = 0
        disagreeing = 0
        while agreeing < 2 or disagreeing < 2:
            cb_weight = rng.choice(list(WEIGHTS.values())) * rng.uniform(0.7, 1.3)
            cr_weight = rng.choice(list(WEIGHTS.values())) * rng.uniform(0.7, 1.3)
            qp = rng.randint(22, 50)
            block = correlated_block(rng, size_code, cb_weight, cr_weight, qp, qp + rng.randint(-3, 3),
                                     rng.getrandbits(16), amplitude=rng.choice([100, 300, 800]),
                                     chroma_deviation=rng.choice([20, 60, 150]))
            differs = disagrees(block)
            if differs and disagreeing < 2:
                disagreeing += 1
                blocks.append(block)
            elif not differs and agreeing < 2:
                agreeing += 1
                blocks.append(block)
    return blocks


def full_scale(rng, size, values):
    return [[rng.choice(values) for _ in range(size)] for _ in range(size)]


def constant(size, value):
    return [[value] * size for _ in range(size)]


def checkerboard(size, even, odd):
    return [[even if (r + c) % 2 == 0 else odd for c in range(size)] for r in range(size)]


def case_extremes(rng):
    blocks = []
    pack = model.pack_descriptor

    # zero luma energy, lambda zero and a clean zero block
    blocks.append(Block(0, constant(4, 0), noise(rng, 4, 1500), noise(rng, 4, 300),
                        pack(0, 0, 0, 0, 0), 0x0000))
    blocks.append(Block(1, constant(8, 0), constant(8, 0), constant(8, 0),
                        pack(1, 75, 76, 2047, 31), 0xFFFF))

    # flat full scale with weights -1 and +1, at the lowest and the highest QP'
    blocks.append(Block(3, constant(32, 4095), constant(32, -4095), constant(32, 4095),
                        pack(3, 0, 0, 2047, 0), 0x8001))
    blocks.append(Block(3, constant(32, -4096), constant(32, 4095), constant(32, -4096),
                        pack(3, 127, 75, 0, 31), 0x7FFE))

    # full-scale noise at QP' 0 with the largest lambda, so the rate cost saturates
    luma = full_scale(rng, 32, [-4096, 4095, -4095])
    blocks.append(Block(3, luma, scaled(rng, luma, 0.5, 900), full_scale(rng, 32, [-4096, 4095]),
                        pack(3, 0, 1, 2047, 31), 0x0F0F))

    # checkerboards at the highest QP', clamped and not
    blocks.append(Block(2, checkerboard(16, 4095, -4096), checkerboard(16, -4096, 4095),
                        checkerboard(16, 4095, -4095), pack(2, 75, 100, 2047, 0), 0xA5A5))
    blocks.append(Block(0, checkerboard(4, -4096, 4095), checkerboard(4, 4095, 0),
                        constant(4, -4096), pack(0, 76, 127, 0, 0), 0x5A5A))

    # DC of opposite signs under a positive fit, so the weight adds to the difference
    luma = [[2047] * 4, [2047] * 4, [-4095] * 4, [-4095] * 4]
    cb = [[4095] * 4, [4095] * 4, [-4096] * 4, [-4096] * 4]
    blocks.append(Block(0, luma, cb, [[4095] * 4, [4095] * 4, [0] * 4, [0] * 4],
                        pack(0, 75, 72, 1024, 20), 0x1234))

    # lambda fields at 0 and at their maxima, mid QP'
    for mantissa, exponent in ((0, 0), (2047, 0), (0, 31), (2047, 31), (1, 0), (2047, 16)):
        luma = textured(rng, 8, 1200, 300)
        blocks.append(Block(1, luma, scaled(rng, luma, 0.4, 200), scaled(rng, luma, -0.2, 400),
                            pack(1, 37, 37, mantissa, exponent), rng.getrandbits(16)))

    events = set()
    for block in blocks:
        block.analyse(events=events)
        block.analyse(neighbours_off=True, events=events)
    wanted = {"zero_luma", "qp_clamped", "level_clamp", "recon_clamp", "rice_escape", "rice_k4",
              "lambda_rate_saturated", "cost_saturated", "cost_all_ones"}
    assert wanted <= events, wanted - events

    samples = {value for block in blocks for plane in (block.luma, block.cb, block.cr)
               for row in plane for value in row}
    assert {-4096, -4095, 4095} <= samples
    fields = [model.unpack_descriptor(block.descriptor) for block in blocks]
    assert {0, 75} <= {field["qp_cb"] for field in fields} | {field["qp_cr"] for field in fields}
    assert any(field["qp_cb"] > 75 or field["qp_cr"] > 75 for field in fields)
    assert {0, 2047} <= {field["lambda_mantissa"] for field in fields}
    assert {0, 31} <= {field["lambda_exponent"] for field in fields}
    return blocks


def case_random(rng):
    blocks = []
    for _ in range(40):
        size_code = rng.choices(range(4), weights=[4, 3, 2, 1])[0]
        size = model.block_size(size_code)
        kind = rng.choice(["correlated", "correlated", "noise", "sparse"])
        if kind == "correlated":
            luma = textured(rng, size, rng.choice([50, 300, 1500]), rng.choice([5, 50, 400]))
            cb = scaled(rng, luma, rng.uniform(-1.2, 1.2), rng.choice([5, 50, 400]))
            cr = scaled(rng, luma, rng.uniform(-1.2, 1.2), rng.choice([5, 50, 400]))
        elif kind == "noise":
            luma, cb, cr = (noise(rng, size, rng.choice([3, 100, 2500])) for _ in range(3))
        else:
            luma, cb, cr = (constant(size, 0) for _ in range(3))
            for plane in (luma, cb, cr):
                for _ in range(rng.randint(0, 4)):
                    plane[rng.randrange(size)][rng.randrange(size)] = rng.randint(-4096, 4095)
        if rng.random() < 0.8:
            qp = rng.randint(0, 80)
            descriptor = descriptor_for(size_code, qp, min(127, max(0, qp + rng.randint(-6, 6))),
                                        factor=rng.uniform(0.25, 4))
        else:
            descriptor = model.pack_descriptor(size_code, rng.randint(0, 127), rng.randint(0, 127),
                                               rng.randint(0, 2047), rng.randint(0, 31))
        blocks.append(Block(size_code, luma, cb, cr, descriptor, rng.getrandbits(16)))
    return blocks


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "ctu": case_ctu,
    "sizes": case_sizes,
    "extremes": case_extremes,
    "random": case_random,
}


# File format

def beats(block):
    """Luma and chroma words of a block, one per beat."""
    size = model.block_size(block.size_code)
    luma_words = []
    chroma_words = []
    for beat in range(size * size // 2):
        row = beat // (size // 2)
        column = 2 * (beat % (size // 2))

        def pair(plane):
            return (plane[row][column] & 0x1FFF) | (plane[row][column + 1] & 0x1FFF) << 13

        luma_words.append(block.tag << 26 | pair(block.luma))
        chroma_words.append(block.descriptor << 52 | pair(block.cr) << 26 | pair(block.cb))
    return luma_words, chroma_words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            assert 0 <= word < 1 << (4 * digits)
            handle.write("%0*x\n" % (digits, word))


def write_case(name, blocks):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)

    block_words = []
    luma_words = []
    chroma_words = []
    for block in blocks:
        block_words.append(len(luma_words) << 2 | block.size_code)
        luma_block, chroma_block = beats(block)
        luma_words += luma_block
        chroma_words += chroma_block
    assert len(luma_words) < 1 << 24

    write_hex(os.path.join(folder, "meta.hex"),
              [len(blocks), len(luma_words), ALSO_NEIGHBOURS_OFF[name], 0], 8)
    write_hex(os.path.join(folder, "blocks.hex"), block_words, 7)
    write_hex(os.path.join(folder, "luma.hex"), luma_words, 11)
    write_hex(os.path.join(folder, "chroma.hex"), chroma_words, 21)
    write_hex(os.path.join(folder, "expect.hex"), [block.decide() for block in blocks], 16)
    write_hex(os.path.join(folder, "expect_neighbours_off.hex"),
              [block.decide(neighbours_off=True) for block in blocks], 16)
    return len(luma_words)


# Read-back check

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle]


def signed13(value):
    return value - (1 << 13) if value & 0x1000 else value


def check_case(name):
    """Decode the written files and recompute every decision word from them."""
    folder = os.path.join(CASES_DIR, name)
    count, total_beats, _, _ = read_hex(os.path.join(folder, "meta.hex"))
    block_words = read_hex(os.path.join(folder, "blocks.hex"))
    luma_words = read_hex(os.path.join(folder, "luma.hex"))
    chroma_words = read_hex(os.path.join(folder, "chroma.hex"))
    expected = read_hex(os.path.join(folder, "expect.hex"))
    expected_off = read_hex(os.path.join(folder, "expect_neighbours_off.hex"))
    assert len(block_words) == len(expected) == len(expected_off) == count
    assert len(luma_words) == len(chroma_words) == total_beats

    for number, word in enumerate(block_words):
        first = word >> 2
        size_code = word & 3
        size = model.block_size(size_code)
        planes = [[[0] * size for _ in range(size)] for _ in range(3)]
        for beat in range(size * size // 2):
            luma_word = luma_words[first + beat]
            chroma_word = chroma_words[first + beat]
            row = beat // (size // 2)
            column = 2 * (beat % (size // 2))
            fields = [luma_word & 0x3FFFFFF, chroma_word & 0x3FFFFFF, (chroma_word >> 26) & 0x3FFFFFF]
            for plane, data in zip(planes, fields):
                plane[row][column] = signed13(data & 0x1FFF)
                plane[row][column + 1] = signed13(data >> 13)
        tag = luma_words[first] >> 26
        descriptor = chroma_words[first] >> 52
        assert descriptor & 3 == size_code
        assert model.decide(*planes, descriptor, tag) == expected[number]
        assert model.decide(*planes, descriptor, tag, neighbours_off=True) == expected_off[number]


def main():
    print("%-10s %7s %7s %s" % ("case", "blocks", "beats", "chosen differs from fitted"))
    for name, build in CASES.items():
        blocks = build(random.Random(SEEDS[name]))
        total_beats = write_case(name, blocks)
        check_case(name)
        differing = sum(1 for block in blocks if disagrees(block))
        print("%-10s %7d %7d %d" % (name, len(blocks), total_beats, differing))


if __name__ == "__main__":
    main()
