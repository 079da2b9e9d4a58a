Run 06: first full sign-off of the A-stepping
=============================================

``signoff run signoff/ccp.toml`` on the routed layout of run 04, 20 minutes on 15 cores.

Twenty checks passed, among them slack (45 items, setup +20.3 ps, hold +4.9 ps), clocks, electrical, sdc, constrained, exceptions, routing, drc, lvs, placement, grid, macros, bench, coverage, mutants and goals. These failed::

    ERROR rtl          yosys exited with 1: final.v:519051: ERROR: Cannot add cell `\u_coef_cb_ping_macro_clock'
                       because a signal with the same name was already created
    FAIL  parasitics   14 of 127420 loaded nets have no or partial parasitics: u_coef_cb_ping_macro_clock, ...

Every netlist-reading check (gatesim on the final netlist, equiv, rtl, structure, crossings, power, ir) stopped on the same line. The clock-tree stage had given each SRAM's clock buffer the name of the net that it drives, which a netlist reader refuses, and the parasitics of those 14 nets were lost the same way. The buffers are now named ``<wrapper>_macro_clock_buffer`` (commit after fd680e4). record failed because runs/signoff.csv did not exist yet.

The same run's four-state check (scripts/xreset_sim) on the layout's netlist found every scan_out unknown after reset, because each chain ends on a datapath flip-flop. The scan stage now gates each scan output with scan_en.
