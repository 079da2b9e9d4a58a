Run 03: shift-mode hold and removal at sign-off
===============================================

The first routed layouts were timed by the sign-off command (``--only slack,electrical,clocks,routing``) before the outline was frozen.

.. list-table::
   :header-rows: 1

   * - layout
     - slack
     - electrical
     - setup WNS (func, SS)
     - hold WNS (FF)
   * - no port buffers, repair in func mode only
     - FAIL: shift removal -235 ps, scan-enable hold -141 ps
     - FAIL: 49 ports without a buffer
     - +30.0 ps
     - -235 ps
   * - port buffers, rclk delay line
     - FAIL: shift removal -51 ps, scan-enable hold -20 ps
     - PASS
     - +32.0 ps
     - -51 ps
   * - both modes in every repair
     - PASS 45/45
     - PASS 13/13
     - +29.5 ps
     - +6.0 ps

In shift mode the constraints time scan_en and rst_n against both clocks. rclk's small tree arrived about 200 ps before clk's, so the paths from those inputs into rclk registers failed removal and hold. A chain of buffers at the rclk root now brings its mean arrival to clk's, and from the clock tree on every repair times the functional and the shift constraints together, at the slow and the fast corner. The electrical check wanted a buffer at every port; placement now inserts them.
