Run 07: A-stepping signed off
=============================

``signoff run signoff/ccp.toml --record`` on the layout of commit 310c20a (scan outputs gated, SRAM clock buffers renamed), 23.5 minutes on 15 cores. Verdict: SIGNOFF PASS, 28 checks passed, none open. Excerpt::

    PASS  equiv        6 of 6 items passed, 266 s
    PASS  crossings    8 of 8 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 377 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  electrical   13 of 13 items passed, 614 s
    PASS  slack        45 of 45 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 739 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  drc          3 of 3 items passed, 880 s
    PASS  routing      6 of 6 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  clocks       16 of 16 items passed, 1211 s
    PASS  rtl          7 of 7 items passed, 1392 s
            note: not a full proof: 1546 of 46399 compare points rest on 20000 random cycles
    SIGNOFF PASS ccp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - setup slack, func SS
     - +20.3 ps
     - +39.6 ps
   * - hold slack, FF
     - +4.9 ps
     - +5.9 ps
   * - netlist checks (gatesim final, equiv, rtl, structure, crossings, power, ir)
     - stopped on the clock buffer names
     - pass
   * - parasitics
     - 14 nets without
     - pass
   * - IR drop
     - not run
     - 0.82% (5.7 mV)
   * - power on the workload
     - not run
     - 111 mW
   * - clock skew / insertion
     - 
     - 31 ps / 258 ps
   * - port skew
     -
     - 23 ps

The IR drop is the block's own, fed at its twelve M9 pin shapes per rail. The SRAM's power, and so the drop, rests on its Liberty and the 2 mW of the specification, and paths through the SRAMs rest on their typical-only timing view: those figures are estimates. The equivalence note says that 1,546 compare points of the lanes' lambda products rest on random simulation rather than proof.

The project's own checks on the same layout passed: scripts/xreset_sim (every control output and scan_out known after reset), scripts/scan_shift (16 chains of 79 to 1,000 flip-flops), and layout_figures (SLVT 2.87% of cells, hold cells 1.14% of standard-cell area, 1,304 of 1,304 reserved M7 tracks blocked and unused).

Worst paths
-----------

The reports of this run were not kept. The paths below come from the reports of run 11, the release run, whose layout is byte-identical to this one, and their slacks equal the figures above.

Setup, func, SS: +39.6 ps, from u_row.u_even.coefficient[6][2] to u_row.u_even.low_sum[1][20], both on the row engine's gated clock::

    0.2773 ^ u_row.u_even.coefficient[6][2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.3689 v u_row.u_even.coefficient[6][2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    0.5635 ^ _123034_/CON (FAx1_ASAP7_75t_L)
    0.9158 v _162373_/CON (FAx1_ASAP7_75t_L)
    1.1768 ^ u_row.u_even.low_sum[1][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.0396   slack (MET)

It is the first half of the row transform's 16-tap dot product: a coefficient select, then seven full adders of the carry-save tree and the final carry chain into the low partial sum. The next closure step would be a third pipeline stage inside the dot product (the plan's rule of two stages per product wider than 8 x 8 holds it at two), or moving the carry-propagate adder into the next stage.

Hold, func, FF: +5.9 ps, from the input rp_addr[2] to u_register_port.addr[2] on rclk::

    0.1425 ^ u_register_port.rp_rdata[12]$_DFFE_PP_/CLK   (reference of the input delay)
    0.1433 v rp_addr[2] (in)
    0.1627 v input132/Y (HB2xp67_ASAP7_75t_R)
    0.1760 v u_register_port.addr[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.1607 ^ u_register_port.addr[2]$_DFFE_PP_/CLK
    0.0059   slack (MET)

The register port's inputs are timed against the mean arrival of the rclk port registers, with the locked port budget and no input delay at the fast corner, so the path is the port's own buffer and the address mux. The next step would be one more delay cell on the rp_addr inputs, which their setup budget allows.

Shift mode: setup +522 ps on the crossing u_register_port.addr[7] to u_registers.rdata[24], held to 1 ns by its max-delay exception, and hold +5.9 ps on the same rp_addr[2] path as in the functional mode. Shift mode at 100 MHz binds nothing else, and its setup needs no closure work.
