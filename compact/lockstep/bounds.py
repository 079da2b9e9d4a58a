#!/usr/bin/env python3
"""The lockstep's table of trimmed bounds: checked against the assertions of the trimmed units and
written out as the wrapper's include."""

import argparse
import pathlib
import re
import sys

# a labelled concurrent or immediate assertion
ASSERTION = re.compile(r"\b([A-Za-z_]\w*)\s*:\s*assert\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: {len(fields)} fields, expected name, expression, limit and assertions")
        name, expression, limit, assertions = (field.strip() for field in fields)
        if not re.fullmatch(r"[a-z_][a-z0-9_]*", name):
            sys.exit(f"{path}:{number}: bound name {name!r} is not a plain identifier")
        if limit != "-" and not limit.isdigit():
            sys.exit(f"{path}:{number}: limit {limit!r} is neither a number nor -")
        labels = [] if assertions == "-" else [label.strip() for label in assertions.split(",")]
        rows.append({"name": name, "expression": expression, "limit": -1 if limit == "-" else int(limit),
                     "labels": labels, "line": number})
    if not rows:
        sys.exit(f"{path}: no bounds")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("units", nargs="*", type=pathlib.Path,
                        help="trimmed units whose assertions the table must cover; missing ones are not trimmed yet")
    args = parser.parse_args()

    rows = read_table(args.table)
    listed = {label: row["name"] for row in rows for label in row["labels"]}

    # every assertion of a trimmed unit has its row, and every row's assertion exists
    found = {}
    for unit in args.units:
        if not unit.exists():
            print(f"bounds: {unit} not present, its bounds are the released sizes")
            continue
        labels = ASSERTION.findall(COMMENT.sub("", unit.read_text()))
        print(f"bounds: {unit}: {len(labels)} labelled assertions")
        for label in labels:
            found[label] = unit
    errors = [f"assertion {label} of {unit} has no row in {args.table}"
              for label, unit in found.items() if label not in listed]
    errors += [f"row {name} names assertion {label}, which no trimmed unit holds"
               for label, name in listed.items() if label not in found]
    if errors:
        sys.exit("bounds: " + "\nbounds: ".join(errors))

    names = ", ".join(f'"{row["name"]}"' for row in rows)
    limits = ", ".join(str(row["limit"]) for row in rows)
    lines = [
        f"// written from {args.table}",
        f"localparam int BOUNDS = {len(rows)};",
        f"localparam string BOUND_NAME [BOUNDS] = '{{{names}}};",
        f"localparam longint BOUND_LIMIT [BOUNDS] = '{{{limits}}};",
        "longint bound_largest [BOUNDS];",
        "",
        "initial foreach (bound_largest[bound]) bound_largest[bound] = 0;",
        "",
        "always @(negedge clk) begin",
        "  if (armed) begin",
    ]
    for index, row in enumerate(rows):
        lines.append(f"    if (longint'({row['expression']}) > bound_largest[{index}]) "
                     f"bound_largest[{index}] = longint'({row['expression']});")
    lines += ["  end", "end", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"bounds: {len(rows)} bounds, {len(listed)} of them held by assertions of trimmed units")


if __name__ == "__main__":
    main()
