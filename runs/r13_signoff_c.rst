Run 13: C-stepping signed off
=============================

``signoff run signoff/ccp_c.toml --record`` on the layout of run 12 (build/eco_c/final.def), 26 minutes. Verdict: SIGNOFF PASS, 29 checks passed, none open. It recorded the C-stepping's figures in runs/signoff.csv. Excerpt::

    PASS  equiv        6 of 6 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 285 s
    PASS  frozen       9 of 9 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 440 s
    PASS  slack        45 of 45 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS ccp_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The design and bench are those of the patched copy, files.synth is the patched netlist of run 12 (build/c/netlist/ccp.v), and the [frozen] table compares with the B-stepping. The rtl check compared the layout with the patched RTL, with the same 1,549 points of the lanes' lambda products resting on random simulation as in the A-stepping.

.. list-table::
   :header-rows: 1

   * - figure
     - B-stepping (run r11)
     - C-stepping
   * - setup slack, func SS
     - +39.6 ps
     - +34.5 ps
   * - hold slack, FF, 10 ps uncertainty
     - +6.0 ps
     - +4.8 ps
   * - shift-mode setup
     - +522 ps
     - +513 ps
   * - data-net slew, limit 100 ps
     - pass
     - pass
   * - port-register skew (clk)
     - 23 ps
     - 23 ps
   * - IR drop
     - 0.82%
     - 0.82%
   * - power on the workload
     - 111.1 mW
     - 111.1 mW
   * - cells added, resized, moved, removed
     - 1,269, 7, 0, 0 (against A)
     - 385, 0, 0, 239 (against B)
   * - mutants, coverage
     - 29 of 30, 18 of 20; pass
     - 29 of 30, 18 of 20; 99.27% lines, 98.87% branches
   * - cells of files.synth, without buffers and ties
     - 92,411
     - 92,553

Worst paths. Setup +34.5 ps is the ECO's own path, from u_registers.ccp_off through the new list count into u_sequencer.list_remaining[2], 14 levels with two full adders and three slew buffers::

    0.2714 ^ u_registers.ccp_off$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.3398 v u_registers.ccp_off$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.7403 v eco_c_129789_/SN (FAx1_ASAP7_75t_L)
    0.8800 v eco_c_147141_/SN (FAx1_ASAP7_75t_L)
    1.1774 v u_sequencer.list_remaining[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.0345   slack (MET)

CCP_OFF enters the list at its very start, as a fitted weight of zero, so its path is the whole candidate count. A later change could register CCP_OFF once more beside the sequencer, which the sampling rule allows. Hold +4.8 ps is the same path as in the B-stepping, scan_in[5] into the SI pin of u_sequencer.table_w_cb[8][0], an input whose delay is set against the mean clock arrival of the port registers. That reference pin moved with the new netlist and took 1.2 ps, and the ECO did not touch the path itself. Shift-mode setup is the crossing u_register_port.addr[7] to u_registers.rdata[24] under its 1 ns max-delay exception.

The own checks passed on the same layout (``make own-checks-c``): special nets identical to the B-stepping's (135,521 wires), no control output unknown after reset, the scan shift through all 16 chains (79 to 1,001 flip-flops), SLVT 2.84% of cells, hold buffers 1.60% of standard-cell area, and the clock figures at both corners (clk registers 253.7 to 283.8 ps at SS, skew 30.0 ps).

No mutant of the command's draw fell in the new logic, and its three survivors are the A-stepping's. Four mutants of the new logic were then made by hand in a scratch copy of the patched RTL and run through the command's bench (``signoff run`` on a scratch configuration, ``--only design,bench``). Every one failed it: CCP_OFF left out of the list's NEIGHBOURS_OFF (8 of 12 runs), Cr's weight not forced to zero (8), CONTROL[1] reading NEIGHBOURS_OFF (2, the registers run and one reset run), and CCP_OFF written from wdata[0] (8).
