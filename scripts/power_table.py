#!/usr/bin/env python3
"""Power of a sign-off power analysis (power/instances.tsv) by kind and by unit, with each
SRAM at its Liberty figure plus the specification's per-macro figure, as the sign-off
command's power_mw counts it."""

import argparse
import collections
import csv
import re
import sys

MACRO = "fakeram_256x64"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|rclk_delay)|_macro_clock_buffer$")
RINGS = (("u_res_", "residual SRAMs"), ("u_tr_", "transpose SRAMs"), ("u_coef_", "coefficient SRAMs"))


def kind_of(name, cell):
    if cell == MACRO:
        return "SRAMs"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_BUFFER.search(name):
        return "clock buffers"
    if SEQUENTIAL.match(cell):
        return "registers"
    return "logic"


def unit_of(name, cell):
    if cell == MACRO:
        for prefix, ring in RINGS:
            if name.startswith(prefix):
                return ring
    top = re.split(r"[./]", name, maxsplit=1)
    if len(top) == 1 or CLOCK_BUFFER.search(name):
        return "top level (tree, repair and scan buffers)"
    return re.sub(r"\[\d+\]$", "[*]", top[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="figure added to each SRAM, in mW")
    args = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    units = collections.defaultdict(lambda: [0.0, 0])
    macros = []
    total = 0.0
    with open(args.instances, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power_table: no instances in {args.instances}")
    for row in rows:
        try:
            name, cell = row["instance"], row["cell"]
            internal, switching, leakage = (1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f"power_table: unreadable row {row}: {error}")
        power = internal + switching + leakage
        if cell == MACRO:
            macros.append((name, internal, switching, leakage))
            power += args.macro_mw
        kind = kinds[kind_of(name, cell)]
        kind[0] += internal
        kind[1] += switching
        kind[2] += leakage
        kind[3] += 1
        unit = units[unit_of(name, cell)]
        unit[0] += power
        unit[1] += 1
        total += power

    print(f"power_table: {len(rows)} instances, {len(macros)} SRAMs, total {total:.2f} mW "
          f"(each SRAM with {args.macro_mw:.2f} mW added)")
    print("kind\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw")
    for name, (internal, switching, leakage, count) in sorted(kinds.items(), key=lambda item: -sum(item[1][:3])):
        added = args.macro_mw * count if name == "SRAMs" else 0.0
        print(f"{name}\t{count}\t{internal:.2f}\t{switching:.2f}\t{leakage:.3f}\t{added:.2f}\t"
              f"{internal + switching + leakage + added:.2f}")
    print("unit\tinstances\ttotal_mw")
    for name, (power, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{name}\t{count}\t{power:.2f}")
    print("sram\tinternal_mw\tswitching_mw\tleakage_mw")
    for name, internal, switching, leakage in sorted(macros):
        print(f"{name}\t{internal:.3f}\t{switching:.3f}\t{leakage:.4f}")


if __name__ == "__main__":
    main()
