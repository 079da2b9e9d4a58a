#!/usr/bin/env python3
"""Standard cells, registers and standard-cell area of each unit, from a synthesis report that
keeps the hierarchy. SRAM macros are left out."""
import argparse
import re
import sys


def read_report(path):
    modules = {}
    name = None
    in_subs = False
    with open(path) as stream:
        for line in stream:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                name = header.group(1)
                in_subs = False
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "subs": []}
                continue
            if name is None:
                continue
            total = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
            if total:
                modules[name]["cells"] += int(total.group(1))
                modules[name]["area"] += float(total.group(2))
                continue
            if re.match(r"^\s+\d+\s+-\s+submodules$", line):
                in_subs = True
                continue
            sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
            if in_subs and sub:
                modules[name]["subs"].append((int(sub.group(1)), sub.group(2)))
                continue
            cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if cell and re.match(r"^(S?DFF|DHL|DLL)", cell.group(3)):
                modules[name]["registers"] += int(cell.group(1))
            if cell and cell.group(3).startswith("fakeram"):
                modules[name]["cells"] -= int(cell.group(1))
                modules[name]["area"] -= float(cell.group(2))
    if not modules:
        sys.exit(f"area_table: no module in {path}")
    return modules


def rollup(modules, name):
    module = modules.get(name)
    if module is None:
        sys.exit(f"area_table: submodule {name} has no section")
    cells, area, registers = module["cells"], module["area"], module["registers"]
    for count, sub in module["subs"]:
        sub_cells, sub_area, sub_registers = rollup(modules, sub)
        cells += count * sub_cells
        area += count * sub_area
        registers += count * sub_registers
    return cells, area, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="ccp")
    args = parser.parse_args()
    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"area_table: no top {args.top}")
    rows = []
    for count, sub in modules[args.top]["subs"]:
        unit = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", sub)
        cells, area, registers = rollup(modules, sub)
        rows.append((unit, count * cells, count * registers, count * area))
    merged = {}
    for unit, cells, registers, area in rows:
        old = merged.get(unit, (0, 0, 0.0))
        merged[unit] = (old[0] + cells, old[1] + registers, old[2] + area)
    top = modules[args.top]
    merged[args.top + " (glue)"] = (top["cells"], top["registers"], top["area"])
    print("unit\tcells\tregisters\tarea_um2")
    total = [0, 0, 0.0]
    for unit, (cells, registers, area) in sorted(merged.items(), key=lambda item: -item[1][2]):
        print(f"{unit}\t{cells}\t{registers}\t{area:.1f}")
        total = [total[0] + cells, total[1] + registers, total[2] + area]
    print(f"total\t{total[0]}\t{total[1]}\t{total[2]:.1f}")


if __name__ == "__main__":
    main()
