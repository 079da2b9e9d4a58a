#!/usr/bin/env python3
"""Copy a design's sources with every module and package name prefixed, so that two designs of
the same names can share one simulation."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {source: source.read_text() for source in args.sources}
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if "ccp" not in names:
        sys.exit(f"prefix: no module ccp among {len(texts)} sources")

    # Longest names first, so that ccp_sequencer_candidates is not taken as ccp_sequencer.
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.sv"):
        stale.unlink()
    listing = []
    for source, text in texts.items():
        target = args.out / (args.prefix + source.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        listing.append(str(target))
    (args.out / "files.f").write_text("\n".join(listing) + "\n")
    print(f"prefix: {len(texts)} files, {len(names)} names prefixed with {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
