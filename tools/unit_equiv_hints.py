#!/usr/bin/env python3
"""eqcheck hints for the row engine of the compact derivative against the released engine.

The proof runs as a chain: the released RTL (A), the derivative's RTL as a middle netlist,
then the synthesis stages of the derivative down to its netlist (B). The first link needs the
relation below, because the even half is stored and multiplied in another form.

usage: unit_equiv_hints.py REFERENCE MIDDLE_NAME [STAGE ...] > hints.lec
"""

import re
import sys

# registers that the relation reads, looked up before any line is written
WANTED = ['compute_valid', 'compute_pair', 'compute_size', 'stage_valid', 'stage_whole', 'even_operand']
for unit in ('u_even', 'u_odd'):
    WANTED += [f'{unit}.size_product', f'{unit}.size_result']


def reference_registers(path):
    """Map the net that each $dff of the reference drives to the cell's name and width."""
    text = open(path).read()
    found = {}
    pattern = re.compile(r'\\\$(?:a|s)?dffe?\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);', re.S)
    for parameters, cell, pins in pattern.findall(text):
        width = int(re.search(r'\.WIDTH\(32\'d(\d+)\)', parameters).group(1))
        q = re.search(r'\.Q\((.*?)\)\s*$', pins.strip(), re.S).group(1).strip()
        q = re.sub(r'^\\(\S+)\s*', r'\1', q)
        found[q] = (cell, width)
    return found


def cell_word(registers, net):
    cell, width = registers[net]
    return f'A:@q:{cell}[0]' if width == 1 else f'A:@q:{cell}[{width - 1}:0]'


def sign_extend(word, top, width):
    extra = width - (top + 1)
    if extra == 0:
        return f'{word}[{top}:0]'
    return '{' + ', '.join([f'{word}[{top}]'] * extra + [f'{word}[{top}:0]']) + '}'


def main():
    registers = reference_registers(sys.argv[1])
    middle = sys.argv[2]
    stages = sys.argv[3:]
    for name in WANTED:
        if name not in registers:
            sys.exit(f'unit_equiv_hints: the reference has no register for {name}')

    lines = [f'middle {middle} {middle}.v ccp_row_transform',
             f'chain {middle} ' + ' '.join(stages),
             f'link A {middle}']
    word = lambda name, source: lines.append(f'word {name} = {source}')

    # released engine
    word('cv', cell_word(registers, 'compute_valid'))
    word('sv', cell_word(registers, 'stage_valid'))
    word('stwhole', cell_word(registers, 'stage_whole'))
    word('sz', cell_word(registers, 'compute_size'))
    word('cp', cell_word(registers, 'compute_pair'))
    word('aps', cell_word(registers, 'u_even.size_product'))
    word('ars', cell_word(registers, 'u_even.size_result'))
    operand = registers['even_operand'][0]
    for tap in range(16):
        word(f'e{tap}', f'A:@q:{operand}[{14 * tap + 13}:{14 * tap}]')
    for unit, prefix in (('u_even', ''), ('u_odd', 'o')):
        for tap in range(16):
            cell, _ = registers[f'{unit}.coefficient[{8 * tap + 7}:{8 * tap}]']
            word(f'{prefix}a{tap}', f'A:@q:{cell}[7:0]')
        for group in range(4):
            cell, _ = registers[f'{unit}.low_sum[{21 * group + 20}:{21 * group}]']
            word(f'{prefix}al{group}', f'A:@q:{cell}[20:0]')
            cell, _ = registers[f'{unit}.high_sum[{20 * group + 19}:{20 * group}]']
            word(f'{prefix}ah{group}', f'A:@q:{cell}[19:0]')

    # derivative
    word('ds', f'{middle}:@q:difference_select')
    for tap in range(8):
        word(f's{tap}', f'{middle}:@q:even_sum_operand[{15 * tap + 14}:{15 * tap}]')
        word(f'd{tap}', f'{middle}:@q:even_difference_operand[{15 * tap + 14}:{15 * tap}]')
        word(f'c{tap}', f'{middle}:@q:u_even.coefficient[{tap}][7:0]')
    for group in range(2):
        word(f'cl{group}', f'{middle}:@q:u_even.low_sum[{group}][21:0]')
        word(f'ch{group}', f'{middle}:@q:u_even.high_sum[{group}][20:0]')
    for tap in range(16):
        word(f'oc{tap}', f'{middle}:@q:u_odd.coefficient[{tap}][7:0]')
    for group in range(4):
        word(f'ocl{group}', f'{middle}:@q:u_odd.low_sum[{group}][20:0]')
        word(f'och{group}', f'{middle}:@q:u_odd.high_sum[{group}][19:0]')

    # the odd product is the same in both
    for tap in range(16):
        lines.append(f'inv oc{tap} == oa{tap}')
    for group in range(4):
        lines.append(f'inv ocl{group} == oal{group}')
        lines.append(f'inv och{group} == oah{group}')

    # released coefficients of a row are even or odd about N/2, and zero from N/2 up
    for tap in range(16):
        for size, half in ((1, 4), (2, 8), (3, 16)):
            if tap >= half:
                lines.append(f"inv ~cv | (sz != 2'd{size}) | (a{tap} == 8'h00)")
            elif tap >= half // 2:
                mirror = half - 1 - tap
                lines.append(f"inv ~cv | (sz != 2'd{size}) | (a{tap} == (cp[0] ? (8'h00 - a{mirror}) : a{mirror}))")
        if tap in (2, 3) or tap >= 6:
            lines.append(f"inv ~cv | (sz != 2'd0) | (a{tap} == 8'h00)")
    lines.append("inv ~cv | (aps == sz)")
    lines.append("inv ~cv | (ds == ((sz != 2'd0) & cp[0]))")

    # the derivative's taps take the released coefficients below N/4
    for tap in range(8):
        if tap < 2:
            kept = "1'b1"
        elif tap < 4:
            kept = "(aps == 2'd0) | (aps == 2'd2) | (aps == 2'd3)"
        else:
            kept = "(aps == 2'd0) | (aps == 2'd3)"
        lines.append(f"inv c{tap} == (({kept}) ? a{tap} : 8'h00)")

    # stored sums and differences of the even half
    even = lambda tap: sign_extend(f'e{tap}', 13, 15)
    for tap in range(8):
        plain = even(tap) if tap in (0, 1, 4, 5) else "15'd0"
        sums, differences = [], []
        for size, quarter in ((1, 2), (2, 4), (3, 8)):
            mirror = 2 * quarter - 1 - tap
            sums.append(f'({even(tap)} + {even(mirror)})' if tap < quarter else "15'd0")
            differences.append(f'({even(tap)} - {even(mirror)})' if tap < quarter else "15'd0")
        for name, parts in (('s', sums), ('d', differences)):
            lines.append(f"inv ~cv | ({name}{tap} == ((sz == 2'd0) ? {plain} : (sz == 2'd1) ? {parts[0]} : "
                         f"(sz == 2'd2) ? {parts[1]} : {parts[2]}))")

    # product stage: the group sums agree where the results are taken
    released = [f"({sign_extend(f'al{g}', 20, 25)} + {{{sign_extend(f'ah{g}', 19, 21)}, 4'd0}})" for g in range(4)]
    derived = [f"({sign_extend(f'cl{g}', 21, 25)} + {{ch{g}[20:0], 4'd0}})" for g in range(2)]
    full_released = f"({released[0]} + ((ars == 2'd0) ? 25'd0 : {released[1]}) + {released[2]} + {released[3]})"
    full_derived = f"({derived[0]} + ((ars == 2'd0) ? 25'd0 : {derived[1]}))"
    lines.append(f'inv ~sv | ({full_released} == {full_derived})')
    lines.append(f'inv ~sv | ~stwhole | ({released[1]} == {derived[1]})')

    print('\n'.join(lines))


if __name__ == '__main__':
    main()
