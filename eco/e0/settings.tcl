# E-stepping base: the D-stepping's settings with a spare-cell array

source [file join [file dirname [info script]] .. d settings.tcl]

# Spare clusters on a grid of about 20 um, each moved at most 5 um to find room in
# a channel or at a row end. Every master is LVT, and the flip-flop is the design's own.
# The first metal revision showed what one cluster of the plan's mix lacks: its spare
# gates are of half strength and less, so every net that leaves a cluster needs a buffer,
# and a change of a few dozen gates used up every buffer, flip-flop and AO22 of the clusters
# round the lanes. Each cluster therefore holds six buffers, two flip-flops and two AO22
# rather than two, one and one; two of the buffers stand in the upper row, which is the
# shorter.
set spare_pitch 20
set spare_max_shift 5
set spare_clock_port clk
set spare_lower_row {
  dff   2 SDFHx1_ASAP7_75t_L
  tielo 1 TIELOx1_ASAP7_75t_L
  tiehi 1 TIEHIx1_ASAP7_75t_L
  inv   2 INVx2_ASAP7_75t_L
  buf   4 BUFx2_ASAP7_75t_L
}
set spare_upper_row {
  nand  2 NAND2xp5_ASAP7_75t_L
  nor   2 NOR2xp33_ASAP7_75t_L
  aoi   1 AOI22xp5_ASAP7_75t_L
  oai   1 OAI22xp5_ASAP7_75t_L
  ao    2 AO22x1_ASAP7_75t_L
  xor   1 XOR2xp5_ASAP7_75t_L
  hb    1 HB1xp67_ASAP7_75t_L
  bufb  2 BUFx2_ASAP7_75t_L
}

# Inputs of these kinds go to the cluster's tie-high cell and the rest to its
# tie-low cell, so that both constants are at hand for a fix.
set spare_tied_high {nand aoi ao}
