# Compact derivative: layout settings read after flow/settings.tcl, by stage

# the E-stepping base's spare array and the D-stepping's clock settings
source [file join [file dirname [info script]] .. eco e0 settings.tcl]

# Outline. The E-stepping base placed 14,688 um2 of cells and routed 17,084 um2,
# 1.164 times as much. The derivative's routed goal of 14,800 um2 is thus about
# 12,717 um2 placed. At 52% that needs 24,456 um2 of rows outside the macros
# and halos, which take 12,590 um2, so the core is about 37,047 um2, or 582
# rows at 3:2. The core height must not end inside an M6 strap pair (5.4 um
# pitch) or an M8 pair (10.8 um): at 582 rows the top M6 pair was cut, its
# supply stacks stood past the ends of the M9 straps, and the router found 176
# spacing and area faults on M9. 585 rows keep both patterns whole, and 4,343
# sites keep the area: 234.522 x 157.950 um (37,043 um2, 52.0% for 12,717 um2
# of cells, 3:2 within 1%). With its margins the die is 238.842 x 162.270 um
# (38,757 um2).
set core_sites 4343
set core_rows 585

# Macro spaces, west to east: the space after each macro of a row, the last
# being the east end. On the E-stepping base the three channels between facing
# macros (278 macro pins each) carried M5 on 20 to 36% of its tracks, and its
# only overflow (12 gcells) lay in the band below the first channel, so they
# keep 14 um. The first channel, between res_y and res_cb, takes 1 um more: it
# is the busiest, and a layout of the derivative left its one overflowed gcell
# there, 4 um inside its mouth into the band. The space behind res_cb and
# res_cr keeps its 21.72 um, because in the south row it carried M5 on 26% and
# more M7 than any other space. The space behind u_tr, the one behind coef_cb
# and the east end carried M5 on 8 to 16% and share what is left, 17.59 um
# each, though the east end still faces the 139 pins of coef_cr.
set first_channel 15.0
set released_gap 21.719
set quiet_gap [expr {($core_sites * $site_width - 7 * $macro_w - $first_channel - 2 * $channel - $released_gap) / 3.0}]
set macro_spacing [list $first_channel $released_gap $channel $quiet_gap $channel $quiet_gap $quiet_gap]

# Pins take their side, layer and order from the reference layout and are
# spread over the shorter edges, 0.2 um apart on a layer as the pin placer
# kept them. clk moves west with the core, which is 4.6% narrower.
set pin_reference_use order
set pin_min_distance 0.2
set clk_window {113.0 121.6}

# placement
# The placer's own repair, run while the cells are still bunched, added 2,226 um2 (17.7%) of
# buffers and sizes to the derivative, and the routed cell area came to 15,818 um2 at +7.8 ps.
# Left to repair_design on the spread placement and to the tree stage's repair, the same
# netlist routed at 14,560 um2 and +17.7 ps by our estimate (run r27).
set place_keep_resize 0
