#!/usr/bin/env python3
"""A faulty pins table for the tap check: the layout pins of lane 1's first-beat flag and its
complement swapped, so that each tap reads the other polarity in the layout."""

import sys

source, target = sys.argv[1:3]
rows = [line.rstrip("\n").split("\t") for line in open(source)]
by_port = {row[0]: row for row in rows}
positive, negative = by_port["first_p[1]"], by_port["first_n[1]"]
positive_pin = positive[3] if len(positive) > 3 else positive[2]
negative_pin = negative[3] if len(negative) > 3 else negative[2]
positive[3:] = [negative_pin]
negative[3:] = [positive_pin]
with open(target, "w") as out:
    out.write("".join("\t".join(row) + "\n" for row in rows))
