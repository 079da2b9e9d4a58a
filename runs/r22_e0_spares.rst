Run 22: the E-stepping's base with its spare-cell array, and its sign-off
==========================================================================

The base ``ccp_e0`` is the D-stepping's synthesized netlist (build/d/syn/ccp.v) laid out anew with the layout scripts and eco/e0/settings.tcl, in build/e0, on the released C-stepping's die, pins, pin order, macro placement and power grid (``make e0-layout``, working build, 8 threads). The scan stage places the spare clusters after its first global placement (flow/spares.tcl) and stitches their flip-flops into the chains by location with the rest.

Spare array
-----------

The grid has eight rows at a pitch of 20.45 um. Along each row the free stretches of the placement rows are cut into pieces of about 20 um with a cluster at the middle of each, so the band gets twelve clusters a row and each channel, gap and row end of the macro rows gets one. A cluster may move up to 5 um to find room between the taps. The first trial kept every point of a plain 20 um lattice and moved it up to 10 um, which gave 92 clusters, several of them crowded into one channel. The second kept the lattice and moved points 5 um at most (76 clusters), but its clusters sat at the edges of the 17.7 um gaps, and in the first global placement a cell at the far side of a gap stood 18.5 um from the nearest one. The stretch rule gives 76 clusters with one in the middle of every gap and channel. The first base layouts used the plan's mix of 16 cells a cluster:

::

    spares: 76 clusters in 8 rows, 76 flip-flops
    PASS spares: 76 clusters of 16 cells; largest distance from a standard cell to its nearest cluster 14.7 um (at most 15 um)

.. list-table::
   :header-rows: 1

   * - figure
     - D-stepping (run r20)
     - second base layout, 16 cells a cluster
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

The plan expected about 1,000 added cells and 1.3% of the cell area. The clusters' cells are the kit's smallest, so the array takes 0.6% (1.0% in the revised mix below), and utilization rose by 0.4 points rather than 0.7. The spare flip-flops' clock pins and the gates' leakage did not raise power: the base reads 0.17 mW below the D-stepping, inside the run-to-run spread of a new layout.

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

flow/clock_slew.tcl now hands such a net's loads over the target to a sibling net of the same tree level whose driver has room. The second layout split the net with a buffer one size down instead and passed sign-off at 84.09 mW, but its split buffer broke the clock figures' count of tree levels; the third layout, with the hand-over, passed with setup +18.1 ps, hold +5.1 ps and 84.06 mW. The D-stepping never takes that branch, and its layout rebuilt byte-identical after the change.

The spare mix revised for the metal revision
---------------------------------------------

The first metal revision (run r23) showed what a cluster of the plan's mix lacks. Its gates are of half strength and less, so every net that leaves a cluster needs a buffer, and a change of about seventy gates and fifteen registers took every buffer, flip-flop and AO22 of the clusters round the lanes and the coefficient select; the revision's nets then read up to 246.6 ps at sign-off against the 100 ps limit. The plan allows the mix to change when the change needs what no cluster within reach holds (the plan's section on the E-stepping), so each cluster now holds six BUFx2, two flip-flops and two AO22x1 in place of two, one and one; the four added buffers stand two in each row, which keeps the clusters' two rows of about equal length. The rest of the mix is the plan's.

Two further layouts decided the base:

.. list-table::
   :header-rows: 1

   * - base layout
     - spare cells
     - what it showed
   * - clusters of 20 cells (four buffers)
     - 1,520
     - SIGNOFF PASS ccp_e0 (setup +15.9 ps, hold +8.4 ps, 84.22 mW, 37 min 42 s, 16.3 GB); the revision on it still left ten nets over the transition limit, all round the coefficient select, whose clusters had given every buffer
   * - clusters of 22 cells (six buffers)
     - 1,672
     - not signed off; its lanes' rate loop kept only +17.0 ps by our extraction, against +76 ps in the first base, so the revision's start mux (about 45 ps) could not fit
   * - clusters of 22 cells, with slack kept for the revision
     - 1,672
     - the base; SIGNOFF PASS

The slack of the rate loop is the layout's: each new layout of the same netlist leaves it where its optimizer stops. The layout of the base therefore holds the paths into the lanes' rate registers and the fit's weight bit 3, the two places where the revision puts spare gates in front of a register, to 910 ps, 60 ps inside the 970 ps that the period less the setup uncertainty leaves (eco/e0/layout.sdc, the layout's constraints only; sign-off times the base with the functional constraints). On that layout our extraction reads +102.8 ps on the rate loop and +104.0 ps on the fit's weight bit.

The change of constraints also showed a fault of the layout stages: only the floorplan stage counted the layout's constraints among its inputs, so a changed constraint file reran the floorplan and left the stages after it as they were, since the floorplan's database did not change. Every stage now counts the constraints of both modes (flow/flow.mk), and the base was laid out again from the floorplan.

The base
--------

.. list-table::
   :header-rows: 1

   * - figure
     - D-stepping (run r20)
     - base
   * - spare cells, their area
     - none
     - 1,672 (76 clusters of 22), 169.5 um2, 1.0% of the cell area
   * - utilization at placement
     - 52.5%
     - 53.1%
   * - largest distance from a standard cell to its nearest cluster, routed
     -
     - 14.9 um (at most 15 um)
   * - scan flip-flops on the 16 chains
     - 15,072
     - 15,224 (152 spare), chains of 79 to 1,010 flip-flops
   * - sign-off: setup, hold (func, SS and FF)
     - +17.2 ps, +9.4 ps
     - +19.5 ps, +6.5 ps
   * - power_mw
     - 84.26 mW
     - 84.12 mW
   * - SLVT share, hold cells (layout figures)
     - 2.01%, 1.25%
     - 3.73%, 1.15% (with the 76 unused spare hold cells, 1.17%)

The kept slack raised the SLVT share from 1.5% to 3.7%: the optimizer met the tighter paths with faster cells. Power stays 0.14 mW under the D-stepping's.

Sign-off of the base (``signoff run signoff/ccp_e0.toml --record``, 40 min 28 s, 16.4 GB at its peak):

::

    SIGNOFF PASS ccp_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=84.12 setup_slack_ns=0.019451 hold_slack_ns=0.006457 synth_cells=97621 placed_cells=136812

The own checks passed on the base (``make own-checks-e0``): the floorplan check with the spare distance (and its two faulty inputs failing, 75 clusters at 20.1 um and 0 clusters), reset, scan shift through all 16 chains, the layout figures and the clock figures (registers 256.8 to 283.3 ps, skew 26.5 ps; SRAM clock pins +16.4 to +46.5 ps from the registers' mean).
