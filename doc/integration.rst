Integration notes
=================

The unit is one hard block, ``ccp``, placed once per encoder core. This note gives what the core's floorplan, clocking, power and timing need from it. Ports, registers and reset rules are in the interface specification (doc/interface.rst).

Hand-off views
--------------

``make handoff`` builds, for each revision (A-stepping from build/pnr, B-stepping from build/eco_b, C-stepping from build/eco_c, the 1.1 GHz speed grade from build/fast/eco, the D-stepping from build/d/pnr, the E-stepping's base and metal revision from build/e0/pnr and build/e1/eco, and the compact derivative from build/compact/eco, its routed layout with the transition ECO):

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - routed database
     - final.odb (the router's database) and final.def
   * - GDS
     - final.gds
   * - LEF abstract
     - ccp.lef: every layer covered whole but M7, whose obstructions are the block's own shapes as drawn, so that the reserved M7 tracks carry no obstruction (make lef-check holds them clear)
   * - Liberty timing model, one per corner
     - ccp_slow.lib, ccp_fast.lib (written in one session per corner, from the mode's constraints with their set_driving_cell lines left out, so that no arc carries an outside driver; the script stops if the constraints set none, since the filter would then no longer match them)
   * - netlist
     - ccp.v
   * - parasitics
     - ccp_slow.spef, ccp_fast.spef
   * - constraints, one file per mode
     - ccp_func.sdc, ccp_shift.sdc, written flat from the mode's constraints (constraints/ for the A-stepping, eco/ for the B-, C- and D-steppings, fast/ for the speed grade) with the mean clock arrival of the routed tree resolved into a reference pin
   * - pin order
     - pins.csv (port, side, layer, position)
   * - run table
     - runs.rst

Placement
---------

The 1.1 GHz speed grade has the die, pins, pin order, macro placement and M8 and M9 power straps of the 1.0 GHz part, so it takes the same place in the core, and its views replace the C-stepping's. Its stream budgets are the same 400, 450 and 500 ps, counted at a clk period of 0.909 ns.

The compact derivative takes a smaller place: its die is 238.842 x 162.270 um (38,757 um2) against 250.236 x 167.940 um. It keeps every port, and the order of the pins along each edge, on the same sides and layers as the E-stepping's metal revision, spread over its shorter edges, so the core's wiring to it changes in length only (its pins.csv gives each position). Its M8 and M9 straps keep the released pitch, and its supply pins are on M9.

The block is a rectangle, long side east-west. Stream inputs are on the west edge, the decision stream on the east edge, and the register port, scan, clocks and resets on the north edge. The core's ingest should sit west of the block and its chroma path east of it.

The block uses signal layers up to M7 and leaves every third M7 track free over its whole area for the core's reference-pixel bus. Routing over the block on those tracks needs no blockage from the core. M8 and M9 carry the block's power straps, and its supply pins are on M9.

Clocks and resets
-----------------

clk (1.0 GHz) and rclk (200 MHz) are asynchronous. The block's tree starts at each clock pin. Its insertion delay at the registers, by the hand-off netlist and parasitics (run r10), is 253 to 284 ps on clk (mean 264) and 262 ps on rclk at the slow corner, and 154 to 179 ps (mean 163) and 153 ps at the fast corner; the SRAM clock pins of clk arrive 18 to 33 ps after the registers' mean at the slow corner. The 1.1 GHz speed grade has a tree of its own: 250 to 278 ps on clk (mean 262) and 258 ps on rclk at the slow corner, 150 to 173 ps (mean 160) and 152 ps at the fast corner, with its SRAM clock pins 4 to 30 ps after the registers' mean at the slow corner (run r18). The D-stepping's tree, with a clock gate as each SRAM's leaf driver, gives 247 to 278 ps on clk (mean 262) and 257 ps on rclk at the slow corner, and 151 to 173 ps (mean 160) and 151 ps at the fast corner, with its SRAM clock pins 23 to 37 ps after the registers' mean at the slow corner (run r20). The compact derivative's tree gives 253 to 278 ps on clk (mean 265) and 262 ps on rclk at the slow corner, and 155 to 173 ps (mean 163) and 153 ps at the fast corner, with its SRAM clock pins 19 to 35 ps after the registers' mean at the slow corner (run r28). ``make clock-figures`` measures it again for a revision. Port budgets in the constraints count from the mean clock arrival at the block's registers, so the core's timing of these ports should use the same reference.

Both resets may be asserted at any time. Hold rst_n low for at least 20 ns and four rclk cycles, and rrst_n for at least 20 ns, with both clocks running. After rst_n, the senders restart the interrupted blocks from their first beats (interface specification, Integration rules).

Power
-----

Static IR drop is held within 3% per rail inside the block. The D-stepping clocks each SRAM only in cycles with an access, which takes the block from 111 mW to 84.3 mW on the sustained 32x32 workload (run r20), with the same die, pins and power grid as the C-stepping. The drop analysis takes each SRAM at its power on the workload (about 2.85 mW by the macro's typical Liberty) plus 2.0 mW, or 2.2 mW for the 1.1 GHz speed grade, as does the power figure of the block (111 mW at 1.0 GHz). The compact derivative reads 77.5 mW on the same workload and 0.70% of drop (run r28). The core's own drop adds to this, so its grid above M9 must leave room for it.

Test
----

Sixteen scan chains run from scan_in[i] to scan_out[i], fifteen on clk and one on rclk. The chains invert; their lengths and polarities are in build/pnr/scan_chains.txt. In test, test_mode bypasses the reset synchronizers, and scan_en enables every clock gate, the D-stepping's SRAM clock gates included.

The E-stepping's base adds 152 spare flip-flops to the chains (chains of 79 to 1,010 flip-flops), which its scan_chains.txt lists. Their D inputs are tied low in the base, so they shift like any other stage; the metal revision uses 15 of them as registers, and the chains stay as they are.

Spare cells
-----------

The E-stepping's base holds 76 clusters of spare cells for later fixes in the metal masks. Each cluster has two INVx2, six BUFx2, two NAND2xp5, two NOR2xp33, an AOI22xp5, an OAI22xp5, two AO22x1, an XOR2xp5, an HB1xp67, two scan flip-flops SDFHx1 on the free clk tree and on the scan chains, and a tie-high and a tie-low cell that hold every spare gate input (22 cells; the plan's 16 gained four buffers, a flip-flop and an AO22 after the first metal revision, run r22). The spare table (spares.tsv: name, master, place) goes with the base's and the metal revision's hand-off views, and the metal revision's spare_use.tsv gives the spares that it took and the function of each. A spare is named ``spare_<column>_<row>_<kind><n>``. The base's layout kept 60 ps of slack on the paths into the lanes' rate registers and the fit's Cb weight bit 3 for the metal revision (eco/e0/layout.sdc); sign-off times it with the functional constraints alone. On the base of the mended sources, the metal revision took 149 spares (67 gates, 15 flip-flops and 67 buffers, 6 of them AO22 in a buffer's place) in 22 clusters, so 54 clusters remain untouched (run r30).

The compact derivative holds the same 76 clusters of 22 spare cells, laid by the same rules on its smaller outline, with every standard cell within 14.5 um of one (run r28). Its layout keeps no slack for a particular metal revision.
