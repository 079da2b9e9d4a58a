Run 08: B-stepping signed off
=============================

``signoff run signoff/ccp_b.toml --record`` on build/eco_b/final.def, the ECO of flow/eco_b.tcl on the routed A-stepping of run 07, 25 minutes. Verdict: SIGNOFF PASS, 29 checks passed, none open. Excerpt::

    PASS  frozen       9 of 9 items passed, 468 s
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed, 976 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ccp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A-stepping (run 07)
     - B-stepping
   * - hold uncertainty, data-net transition limit
     - 5 ps, 150 ps
     - 10 ps, 100 ps
   * - setup slack, func SS
     - +39.6 ps
     - +39.6 ps
   * - hold slack, FF
     - +5.9 ps
     - +6.0 ps
   * - cells added / resized / moved / removed
     -
     - 1,269 / 7 / 0 / 0
   * - hold cells (hold*), share of standard-cell area
     - 1.14%
     - 1.60%
   * - SLVT share
     - 2.87%
     - 2.84%

The frozen check held ports, logic, clock tree, placement, pins, pin order, outline and the M8 and M9 grid to the A-stepping's routed DEF; only sizes and buffers differ, and no start cell moved. The ECO's first run without the B limits' margin showed the base meeting 10 ps hold by only 0.07 ps by the router's timer, so the ECO repairs hold with a 5 ps margin.

A second rebuild of both revisions from a clean clone (``make finish eco_b`` with the own checks) gave DEFs byte for byte equal to these.
