Run 26: the compact derivative's outline and its first routed layout
====================================================================

The outline was derived from the goal: 14,800 um2 routed at the E-stepping base's ratio of 1.164 is 12,717 um2 placed, which at 52% needs 24,456 um2 of rows beside the 12,590 um2 of macros and halos, a core of about 37,047 um2. At 3:2 that is 582 rows, but a first trial at 582 rows cut the top M6 strap pair, its supply stacks stood past the ends of the M9 straps and the router found 176 spacing and area faults on M9. The core therefore has 585 rows and 4,343 sites, 234.522 x 157.950 um, and the die is 238.842 x 162.270 um (38,757 um2, goal 39,000).

Channel widths come from the E-stepping base's routed layout. The three channels between facing macros (278 pins each) carried M5 on 20 to 36% of their tracks and held the base's only overflow (12 gcells, below the first channel), so they keep their width: the second and third 14 um, and the first 15 um, because a layout with 14 um there left one overflowed M7 gcell at its mouth. The space behind the Cb and Cr residual macros keeps 21.7 um (26% of M5 and the most M7 in the south row). The space behind the transpose macro, the one behind coef_cb and the east end carried 8 to 16% and share what is left, 17.6 um each. The pins keep the metal revision's order, sides and layers and are spread over the shorter edges (flow/floorplan.tcl's order mode); the released levels' floorplans were run again with the changed script and their DEFs are byte-identical.

Two stand-in layouts of the E1 netlist (12,880 um2 of cells, 14% over the derivative) settled floorplan, grid and spares, with no overflow and 0 router violations at 585 rows. The first layout of the derivative's netlist (82,883 cells, 11,434 um2 at synthesis, with seven rewritten units) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at placement (scan flip-flops and taps in)
     - 53.3%, 13,027 um2
   * - placement, after the tree, global route, routed (our estimate)
     - -47.3 ps, +27.1 ps, +10.9 ps, +7.75 ps; hold +6.5 ps
   * - overflow, router violations
     - 0, 0
   * - spare clusters, largest distance
     - 76, 14.4 um
   * - sign-off --only slack,electrical,clocks
     - PASS: setup +15.7 ps (u_col.odd_full to u_odd.high_sum), hold +6.4 ps, skew 25.4 ps, worst data-net slew 85 ps
   * - routed cell area, by the flow's count (taps in) and as sign-off counts it (taps out)
     - 15,818 um2 and 15,635 um2, over the goal of 14,800

The routed cell area is 1.214 times the placed area by the flow's count, against 1.176 for the E-stepping base counted the same way (17,271 against 14,688 um2, taps in both). By cell names, the placer's own repair (rebuffer cells) holds 2,309 um2 of the routed cells, as in the E-stepping base (2,368 um2), and the placement log shows where it comes from:

::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 2226.337 um^2 (+17.65%)
    [INFO GPL-1013] Total timing-driven delta area: 2390.55 (+18.95%)

That repair runs at an overflow of 0.3, while the cells are still bunched and the wire estimates are poor, and what it adds stays. Run r27 tries the layout without it.
