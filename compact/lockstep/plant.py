#!/usr/bin/env python3
"""Plant a fault in a copy of the prefixed derivative: the unit named by the fault becomes
<unit>_core and the fault's shim, which keeps the unit's ports, takes its name."""

import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--derived", required=True, type=pathlib.Path, help="folder of the prefixed derivative")
    parser.add_argument("--fault", required=True, type=pathlib.Path, help="folder with fault.txt and shim.sv")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    unit = re.search(r"^unit\s+(\w+)", (args.fault / "fault.txt").read_text(), re.M).group(1)
    shim = (args.fault / "shim.sv").read_text()
    sources = [pathlib.Path(line) for line in (args.derived / "files.f").read_text().split()]

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    declaration = re.compile(r"^(\s*module\s+)" + re.escape(args.prefix + unit) + r"\b", re.M)
    names = set()
    renamed = 0
    listing = []
    for source in sources:
        text = source.read_text()
        names.update(re.findall(r"^\s*(?:module|package)\s+" + re.escape(args.prefix) + r"(\w+)", text, re.M))
        text, count = declaration.subn(r"\g<1>" + args.prefix + unit + "_core", text)
        renamed += count
        target = args.out / source.name
        target.write_text(text)
        listing.append(str(target))
    if renamed != 1:
        sys.exit(f"plant: module {args.prefix}{unit} declared {renamed} times in {args.derived}, expected once")

    # the shim in the names of the prefixed copy
    names.add(unit + "_core")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    target = args.out / f"{args.prefix}{args.fault.name}.sv"
    target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), shim))
    listing.append(str(target))
    (args.out / "files.f").write_text("\n".join(listing) + "\n")
    print(f"plant: {args.fault.name} over {unit} in {args.out}")


if __name__ == "__main__":
    main()
