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

Worst paths
-----------

The reports of this run were not kept. The paths below come from the reports of run 11, the release run, whose layout is byte-identical to this one, and their slacks equal the figures above.

Setup, func, SS: +39.6 ps, the same path as in the A-stepping (run 07), from u_row.u_even.coefficient[6][2] to u_row.u_even.low_sum[1][20] through the row engine's dot-product adders. The ECO added hold buffers and resized seven cells, and the worst setup path and its slack did not move.

Hold, func, FF, at 10 ps uncertainty: +6.0 ps, from the input scan_in[5] to the SI pin of u_sequencer.table_w_cb[8][0]::

    0.1480 ^ u_sequencer.table_tag[6][4]$_DFFE_PP_/CLK   (reference of the input delay)
    0.1492 v scan_in[5] (in)
    0.1628 v input185/Y (BUFx2_ASAP7_75t_R)
    0.1948 v hold31553/Y (HB3xp67_ASAP7_75t_R)
    0.1948 v u_sequencer.table_w_cb[8][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    0.1725 ^ u_sequencer.table_w_cb[8][0]$_DFFE_PP_/CLK
    0.0060   slack (MET)

It is the first flip-flop of chain 5, whose scan input arrives with no external delay at the fast corner. The ECO gave it one hold buffer and stopped at its margin, so the next step, if the core's scan timing asks for more, is a second delay cell on that input.

Shift mode: setup +522 ps on the crossing u_register_port.addr[7] to u_registers.rdata[24] (max-delay exception of 1 ns), hold +6.0 ps on the same scan_in[5] path. Nothing else in shift mode comes near.
