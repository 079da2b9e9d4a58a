#!/usr/bin/env python3
"""Faulty pins tables for the tap check.

By default the layout pins of lane 1's first-beat flag and its complement are swapped, so that
each tap reads the other polarity in the layout. With --moved-output, the first moved pin names
its gate's output instead of the input, a pin that carries no input signal."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--moved-output", action="store_true")
args = parser.parse_args()

rows = [line.rstrip("\n").split("\t") for line in open(args.source)]
if args.moved_output:
    row = next(row for row in rows if len(row) > 2 and row[1] == "rewire")
    row[2] = row[2].rsplit("/", 1)[0] + "/Y"
    row[3:] = []
else:
    by_port = {row[0]: row for row in rows}
    positive, negative = by_port["first_p[1]"], by_port["first_n[1]"]
    positive_pin = positive[3] if len(positive) > 3 else positive[2]
    negative_pin = negative[3] if len(negative) > 3 else negative[2]
    positive[3:] = [negative_pin]
    negative[3:] = [positive_pin]
with open(args.target, "w") as out:
    out.write("".join("\t".join(row) + "\n" for row in rows))
