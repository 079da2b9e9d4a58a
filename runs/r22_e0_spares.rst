Run 22: the E-stepping's base with its spare-cell array, and its sign-off
==========================================================================

The base ``ccp_e0`` is the D-stepping's synthesized netlist (build/d/syn/ccp.v) laid out anew with the layout scripts and eco/e0/settings.tcl, in build/e0, on the released C-stepping's die, pins, pin order, macro placement and power grid (``make e0-layout``, working build, 8 threads). The scan stage places the spare clusters after its first global placement (flow/spares.tcl) and stitches their flip-flops into the chains by location with the rest.

Spare array
-----------

The grid has eight rows at a pitch of 20.45 um. Along each row the free stretches of the placement rows are cut into pieces of about 20 um with a cluster at the middle of each, so the band gets twelve clusters a row and each channel, gap and row end of the macro rows gets one. A cluster may move up to 5 um to find room between the taps. The first trial kept every point of a plain 20 um lattice and moved it up to 10 um, which gave 92 clusters, several of them crowded into one channel. The second kept the lattice and moved points 5 um at most (76 clusters), but its clusters sat at the edges of the 17.7 um gaps, and in the first global placement a cell at the far side of a gap stood 18.5 um from the nearest one. The stretch rule gives 76 clusters with one in the middle of every gap and channel:

::

    spares: 76 clusters in 8 rows, 76 flip-flops
    PASS spares: 76 clusters of 16 cells; largest distance from a standard cell to its nearest cluster 14.7 um (at most 15 um)

.. list-table::
   :header-rows: 1

   * - figure
     - D-stepping (run r20)
     - base
   * - spare cells, their area
     - none
     - 1,216 (76 clusters of 16), 109.7 um2, 0.6% of the cell area
   * - utilization at placement
     - 52.5%
     - 52.9%
   * - largest distance from a standard cell to its nearest cluster, placed and routed
     -
     - 14.7 um, 14.6 um (at most 15 um)
   * - scan flip-flops on the 16 chains
     - 15,072
     - 15,148 (76 spare), chains of 79 to 1,005 flip-flops
   * - sign-off: setup, hold (func, SS and FF)
     - +17.2 ps, +9.4 ps
     - +20.0 ps, +6.0 ps
   * - power_mw
     - 84.26 mW
     - 84.09 mW
   * - SLVT share
     - 2.01%
     - 1.52%

The plan expected about 1,000 added cells and 1.3% of the cell area. The clusters' cells are the kit's smallest, so the array takes 0.6%, and utilization rose by 0.4 points rather than 0.7. The spare flip-flops' clock pins and the gates' leakage did not raise power: the base reads 0.17 mW below the D-stepping, inside the run-to-run spread of a new layout.

The floorplan check's spare figure failed, as it must, on two faulty inputs (``make e0-spare-check-faults``): the base with its middle cluster taken out (75 clusters, 20.0 um) and the D-stepping's layout, which has no spares (0 clusters, not measured).

First sign-off and its cause
----------------------------

The first base layout failed sign-off on one item:

::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_coef_cb_ping.u_clock_gate.u_icg/CLK 0.1141 ns (at most 0.1), u_coef_cr_ping.u_clock_gate.u_icg/CLK 0.1033 ns (at most 0.1)

The tree stage had hung these SRAM clock gates on clknet_4_18__f_clk, a branch of the tree that the spares' placement left long, and its driver was already the largest clock buffer, so the clock-net target of 80 ps could not be met by resizing:

::

    clock_slew: clknet_4_18__f_clk reads 134.8 ps, and its driver clkbuf_4_18__f_clk (BUFx16f_ASAP7_75t_L) has no larger cell of its kind

flow/clock_slew.tcl now splits such a net: its loads over the target take a clock buffer one size down, placed at their centre. The D-stepping never takes that branch, and its layout rebuilt byte-identical after the change (run r23). The second base layout took the split after the tree:

::

    clock_slew: clknet_4_18__f_clk reads 88.6 ps, 2 of its loads moved to a new buffer
    clock_slew: 1 drivers resized and 1 nets split for a target of 80.0 ps, 0 nets left over it

and passed sign-off (``signoff run signoff/ccp_e0.toml --record``, 41 min 44 s, 18.1 GB at its peak):

::

    SIGNOFF PASS ccp_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=84.09 period_ns=1 setup_slack_ns=0.019984 hold_slack_ns=0.005966 ...

The own checks passed on the base (``make own-checks-e0``): the floorplan check with the spare distance, reset, scan shift through all 16 chains, the layout figures (76 spare hold cells counted apart, 4.4 um2) and the clock figures.
