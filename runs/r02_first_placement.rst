Run 02: first placement on the planned outline
==============================================

The first netlist of the whole RTL (98,080 cells at LANES = 3, before commit a3beed1) was taken through the floorplan, grid, scan and placement stages.

On the planned 201 x 134 um core the cells would have filled about 106% of the placeable area (core less macros and their 2 um halos, 14,325 um2), so the design did not fit. A trial core of 249 x 166 um with the same macro rows and 14 um channels gave the plan's 52%:

.. list-table::
   :header-rows: 1

   * - figure
     - trial core 249 x 166 um
   * - standard-cell area at placement (scan flops and taps in)
     - 15,251 um2
   * - utilization, the plan's way
     - 53.2%
   * - placed WNS / TNS, slow corner, ideal clocks
     - -31.6 ps / -263 ps
   * - SLVT share
     - 5.3%
   * - chains
     - 16 (15 on clk, 1 on rclk), 8 synchronizer flops off the chains

The worst path ran from the ingest's fit feed into the fit's product registers. The outline was then fixed at RTL freeze from the measured area (run 04).
