#!/usr/bin/env python3
"""Write a small routed DEF that misses every layout figure: too many SLVT cells, too much
hold-buffer area, a reserved M7 track left open and a signal wire on a reserved track.
With --fixed the same block meets them all."""

import argparse

TRACK_START = 16
TRACK_STEP = 64
TRACKS = 156
DIE = 10000
OPEN_TRACK = 30
WIRE_TRACK = 3

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--fixed", action="store_true")
parser.add_argument("output")
args = parser.parse_args()

cells = [("u_flop_0", "DFFHQNx1_ASAP7_75t_L"), ("u_flop_1", "DFFHQNx1_ASAP7_75t_L"),
         ("u_and_0", "AND2x2_ASAP7_75t_L"), ("u_and_1", "AND2x2_ASAP7_75t_L"),
         ("u_inv_0", "INVx1_ASAP7_75t_L"), ("u_inv_1", "INVx1_ASAP7_75t_SL"),
         ("hold1", "BUFx2_ASAP7_75t_R")]
if args.fixed:
    cells += [(f"u_flop_{index}", "DFFHQNx1_ASAP7_75t_L") for index in range(2, 8)]
else:
    cells += [("u_inv_2", "INVx1_ASAP7_75t_SL"), ("u_inv_3", "INVx1_ASAP7_75t_SL"),
              ("hold2", "BUFx2_ASAP7_75t_R"), ("hold3", "HB1xp67_ASAP7_75t_R")]
physical = [("tap_0", "TAPCELL_ASAP7_75t_L"), ("fill_0", "FILLER_ASAP7_75t_L"), ("decap_0", "DECAPx10_ASAP7_75t_SL")]

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN layout_case ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;"]
for row in range(8):
    lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + row * 270} {'N' if row % 2 else 'FS'} DO 140 BY 1 STEP 54 0 ;")
lines.append(f"TRACKS X {TRACK_START} DO {TRACKS} STEP {TRACK_STEP} LAYER M7 ;")
lines.append(f"TRACKS Y {TRACK_START} DO {TRACKS} STEP {TRACK_STEP} LAYER M7 ;")

everything = cells + physical
lines.append(f"COMPONENTS {len(everything)} ;")
for index, (name, master) in enumerate(everything):
    x = 1080 + (index % 6) * 1296
    y = 1080 + (index // 6) * 270
    lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {'FS' if (index // 6) % 2 == 0 else 'N'} ;")
lines.append("END COMPONENTS")

reserved = [TRACK_START + index * TRACK_STEP for index in range(0, TRACKS, 3)]
if not args.fixed:
    reserved = [x for x in reserved if x != TRACK_START + OPEN_TRACK * TRACK_STEP]
lines.append(f"BLOCKAGES {len(reserved)} ;")
for x in reserved:
    lines.append(f"    - LAYER M7 RECT ( {x - 16} 0 ) ( {x + 16} {DIE} ) ;")
lines.append("END BLOCKAGES")

wire_x = TRACK_START + (WIRE_TRACK + (1 if args.fixed else 0)) * TRACK_STEP
lines += ["NETS 2 ;",
          "    - hold_out ( hold1 Y ) ( u_and_0 A )",
          f"      + ROUTED M7 ( {wire_x} 1500 ) ( * 6000 ) ;",
          "    - flop_out ( u_flop_0 QN ) ( u_inv_0 A )",
          "      + ROUTED M2 ( 1500 1098 ) ( 2600 * ) ;",
          "END NETS", "END DESIGN"]

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
