Run 27: the derivative placed without the placer's own repair
=============================================================

Run r26's routed cells were 835 um2 over the goal as sign-off counts them (taps out), and 2,390 um2 of them came from the repair that timing-driven global placement runs at overflows of 0.3 and 0.18. The placer can leave the netlist alone (-keep_resize_below_overflow 0), so that repair_design mends slew, load and fanout on the spread placement and the tree stage's repair mends the paths that really miss. The same netlist was laid out so from run r26's scan stage in a scratch folder, 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run r26
     - placer's repair off
   * - placement: area after global placement, repair_design buffers
     - 15,007 um2, 274 buffers
     - 12,700 um2, 8,742 buffers in 5,464 nets
   * - after the tree and its repair: cell area, setup, hold
     - 15,721 um2, +27.1 ps, +5.0 ps
     - 14,428 um2, -5.9 ps (TNS -8 ps), +4.1 ps
   * - routed: cell area, setup, hold (our estimate)
     - 15,818 um2, +7.75 ps, +6.5 ps
     - 14,560 um2, +17.7 ps, +8.1 ps
   * - hold cells
     - 8,045, 555 um2
     - 8,221, 537 um2
   * - SLVT share
     - 2.2%
     - 1.1%
   * - router violations
     - 0
     - 0

The tree stage's repair closes what the placement leaves (-95.8 ps before it) with far fewer buffers than the placer put in at once, and the routed slack ends better, because the wires that the placer had grown for its buffers are gone. The routed cell area is 1.118 times the placed area. The areas in this table are the flow's, taps included (183 um2); sign-off, which leaves taps out, read 14,378 um2 on this layout (run r28). The setting went into compact/settings.tcl (place_keep_resize 0), read by flow/place.tcl only where a level sets it, and ``make compact-final`` then gave a final.def byte-identical to this trial's (sha256 e0dae478...).
