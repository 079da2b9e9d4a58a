#!/usr/bin/env python3
"""A layout's DEF with the spare cluster nearest to the die centre taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = [int(number) for number in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    places = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_(\d+)_\w+) \S+ .*?\( (\d+) (\d+) \)", text, re.M):
        places.setdefault((match.group(2), match.group(3)), []).append((int(match.group(4)), int(match.group(5))))
    if not places:
        print("make_case: no spare clusters in " + args.def_file)
        return 1
    cluster = min(places, key=lambda key: min((x - centre[0]) ** 2 + (y - centre[1]) ** 2 for x, y in places[key]))
    prefix = f"spare_{cluster[0]}_{cluster[1]}_"
    lines = text.split("\n")
    kept = []
    section = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            section = False
        if not (section and re.match(r"\s*- " + prefix, line)):
            kept.append(line)
    removed = len(lines) - len(kept)
    kept = [re.sub(r"^COMPONENTS \d+", lambda m: f"COMPONENTS {int(m.group(0).split()[1]) - removed}", line) for line in kept]
    open(args.out, "w").write("\n".join(kept))
    print(f"make_case: {removed} cells of cluster {prefix[:-1]} taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
