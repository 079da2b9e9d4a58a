#!/usr/bin/env python3
"""Cut a floorplan DEF down to its macros, with u_res_cb_pong turned from MX to R0."""

import sys

FLIPPED = "u_res_cb_pong"

source, target = sys.argv[1], sys.argv[2]
lines = []
inside = False
for line in open(source):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        inside = True
        macros = []
        continue
    if inside:
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            lines.append(f"COMPONENTS {len(macros)} ;\n")
            lines.extend(macros)
            lines.append(line)
        elif "fakeram_256x64" in words:
            if words[1].lstrip("\\").startswith(FLIPPED + "."):
                line = line.replace(") FS ", ") N ")
            macros.append(line)
        continue
    if words[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"], ["DIEAREA"], ["END"]):
        if words[:1] != ["END"] or words[1:2] == ["DESIGN"]:
            lines.append(line)
open(target, "w").writelines(lines)
