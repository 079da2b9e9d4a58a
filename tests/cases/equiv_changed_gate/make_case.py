#!/usr/bin/env python3
"""Copy a gate-level netlist with one two-input AND gate turned into an OR gate."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", help="gate to change (default: the first AND2 in the file)")
args = parser.parse_args()

gate = re.compile(r"^(\s*)AND2(x\w+_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()")
changed = None
with open(args.netlist) as source, open(args.output, "w") as target:
    for line in source:
        match = gate.match(line)
        if match and changed is None and args.instance in (None, match.group(4).lstrip("\\")):
            changed = match.group(4)
            line = gate.sub(r"\1OR2\2\3\4\5", line, count=1)
        target.write(line)

if changed is None:
    sys.exit("no AND2 gate found" + (f" named {args.instance}" if args.instance else ""))
print(f"changed gate {changed} from AND2 to OR2")
