#!/usr/bin/env python3
"""Cells of a mapped patch netlist as a table: instance, master, pin, net."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--masters", nargs="+", required=True, help="the only masters allowed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, ports = eco_cone.read_netlist(args.netlist)
    if not cells:
        eco_cone.fail("no cells in " + args.netlist)
    rows = []
    for name in sorted(cells):
        master, pins = cells[name]
        if master not in args.masters:
            eco_cone.fail(f"{name} is a {master}, which no spare cluster holds")
        for pin, net in sorted(pins.items()):
            if not isinstance(net, str):
                eco_cone.fail(f"{name}/{pin} is not joined to one net")
            rows.append((name, master, pin, net))
    with open(args.out, "w") as handle:
        handle.write("# instance\tmaster\tpin\tnet\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"patch_table: {len(cells)} cells, {len(rows)} pins")


if __name__ == "__main__":
    main()
