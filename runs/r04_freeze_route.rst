Run 04: routed layout at RTL freeze
===================================

Commit fd680e4, netlist of commit a3beed1 (92,995 cells at LANES = 3). The outline was set from the measured area: 14,380 um2 of cells after the scan swap, taps in, over 52% gives 27,654 um2 of placeable area, and with 12,589 um2 of macros and halos a core of 4,554 sites by 606 rows (245.9 x 163.6 um) at 3:2. The netlist then gives 51.2%.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS
     - TNS
     - hold WNS
     - notes
   * - place (ideal clocks)
     - 18 s
     - -28.3 ps
     - -528 ps
     -
     - 51.2% utilization
   * - clock tree
     - 135 s
     - +22.4 ps
     - 0
     - +6.0 ps
     - insertion 265 to 284 ps, skew 19 ps
   * - global route
     - 
     - +11.4 ps
     - 0
     - +5.6 ps
     - no overflow
   * - detailed route, extracted
     - 76 s
     - +10.3 ps
     - 0
     - +5.1 ps
     - 0 violations, 0 antennas
   * - sign-off timing trial
     -
     - +20.3 ps
     - 0
     - +4.9 ps
     - worst slew 95 ps at SS

Times are the router's own, setup at SS and hold at FF. The final base has 119,677 cells and 16,457 um2 of standard cells, SLVT 3.3% of the cells, and 4,167 hold cells of 289 um2 (1.76% of the standard-cell area).

The setup margin of repair after the tree decided the size. With 15 ps, repair bought the last 6 ps with 23,439 buffers (4.6% more area, 135,600 cells); with 5 ps it added none, and the routed slack still came out at +10 ps by the router and +20 ps by sign-off.

Each SRAM clock pin first hung on the leaf net of its 64 capture registers, which slowed the edge to between 136 and 219 ps. Each pin now has its own buffer beside the leaf buffer, on the same parent net, at the same depth of the tree. This also cut the hold buffers after the tree from 2,129 to about 1,500.

The single-cut supply stacks through M7 broke the minimum area rule on M7 and M8 (23,808 router markers) until each got small bars on both layers.
