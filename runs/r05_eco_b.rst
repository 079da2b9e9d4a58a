Run 05: B-stepping ECO
======================

flow/eco_b.tcl on the routed base of run 04, with hold uncertainty 10 ps and data-net transition 100 ps in both modes. The clock network (607 nets), every register and the macros are held, unchanged cells are locked during legalization, and only new and resized cells move.

.. list-table::
   :header-rows: 1

   * - figure
     - base under the B limits
     - after the ECO
   * - setup WNS (SS)
     - +10.3 ps
     - +10.0 ps
   * - hold WNS (FF, 10 ps uncertainty)
     - +0.07 ps
     - +8.3 ps
   * - cells added / resized / moved / removed
     -
     - 1,196 / 8 / 0 / 0
   * - hold cells, share of standard-cell area
     - 1.76%
     - 2.17%
   * - routing violations
     - 0
     - 0

Figures are the router's timer. 1,191 of the added cells are HB1xp67 delay cells. The base already met the B-stepping's hold by a margin of 0.07 ps, so the ECO's hold repair ran with a margin of 5 ps to leave room at sign-off.
