Run 18: release 1.2, the speed grade and the three revisions from a clean checkout
==================================================================================

A fresh clone of commit a288b76, with build/ empty, an empty HOME and the locked limits beside the checkout. The steps of ``make signoff`` were run one after another rather than as the one target, so that the sign-off runs could start while the own checks were still running, since the whole target takes about four hours:

1. ``make finish eco_b eco_c fast-eco PNR_THREADS=4``: synthesis of the released RTL, of the patched copy at 1.0 GHz and at 0.909 ns, the A-stepping's layout, the B- and C-stepping ECOs, the speed grade's layout and its clock-net ECO, 33 minutes (at first beside the working build's sign-off of run 17).
2. ``make own-checks-a own-checks-b own-checks-c own-checks-fast c-equiv fast-equiv PNR_THREADS=4``, 46 minutes, all passed.
3. ``signoff run --release`` on signoff/ccp_fast.toml, then signoff/ccp_c.toml, signoff/ccp_b.toml and signoff/ccp.toml, one at a time.

The drop estimates (``make ir-estimates``) were not run in the clone; those of run 17 were made on the same layouts.

Layouts
-------

All four routed DEFs came out byte-identical to those of the working build, and the A-, B- and C-steppings' to those of run r14 (release 1.1), after the flow learned to take the period from the mode files and the pins from a reference layout:

.. list-table::
   :header-rows: 1

   * - revision
     - routed DEF
     - SHA-1
     - as in
   * - A-stepping
     - build/pnr/final.def
     - 8c70cab6e85ca89b91caff8db79994ec5077c6f2
     - runs r07 to r14
   * - B-stepping
     - build/eco_b/final.def
     - 09799936aee0c236bfc556296140de993b7d6d63
     - runs r08 to r14
   * - C-stepping
     - build/eco_c/final.def
     - 159548987ed43512c91c11378c6b954579b1eef0
     - runs r12 to r14
   * - speed grade
     - build/fast/eco/final.def
     - 96d53289887b68b6889144aa3dcfaea1f197e4ad
     - run r17

Own checks and proofs
---------------------

::

    A     xreset_sim: PASS on build_pnr_final, 5 control outputs known after reset
    A     scan_shift: PASS, 16 chains of 79 to 1000 flops shift at 10 ns
    A     layout_figures: slvt 3297 of 114969 cells SLVT = 2.87% (under 20%), hold 1.14%, PASS
    A     clock_figures: PASS (slow and fast)
    B     special_nets: PASS, 2 nets, 135521 wires identical
    B     xreset_sim: PASS, scan_shift: PASS (16 chains of 79 to 1000 flops)
    B     layout_figures: slvt 2.84% (cap 28%), hold 1.60%, PASS; clock_figures: PASS
    C     special_nets: PASS, 2 nets, 135521 wires identical
    C     xreset_sim: PASS, scan_shift: PASS (16 chains of 79 to 1001 flops)
    C     layout_figures: slvt 3307 of 116384 cells SLVT = 2.84% (cap 28%), hold 1.60%, PASS
    C     clock_figures: PASS (slow and fast)
    C     c-equiv: EQUIVALENT, build/c/netlist/ccp.v against the patched RTL
    fast  floorplan check: all 7 checks passed (utilization 53.4%, halos, pins, macros, layers, reservation, chains)
    fast  xreset_sim: PASS on build_fast_eco_final, 5 control outputs known after reset
    fast  scan_shift: PASS, 16 chains of 79 to 1000 flops shift at 10 ns
    fast  layout_figures: slvt 4071 of 133069 cells SLVT = 3.06% (cap 28%), hold 238.0 of 17096.4 um2 = 1.39%, PASS
    fast  clock_figures: clk 14997 registers 249.5 to 278.0 ps (mean 261.8), skew 28.5 ps, 14 SRAM clock pins
          +3.9 to +30.1 ps from the registers' mean at leaf depth, rclk 258.2 ps; PASS (slow and fast)
    fast  fast-equiv: EQUIVALENT, build/fast/syn/ccp.v against the patched RTL

Sign-off
--------

::

    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults      43 min
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults         39 min
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults         40 min
    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  35 min

The A-, B- and C-steppings' figures are those of run r14 (setup +39.6, +39.6 and +34.5 ps, hold +5.9, +6.0 and +4.8 ps), and their record checks passed, now with the constraint files that take the period and the crossing bound as inputs. The speed grade's figures lie within 2% of runs/signoff.csv (record, 18 of 18), with setup +13.1 ps (g_lane[1].u_lane.final_size[0] to g_lane[1].u_lane.result_cost[18]), hold +9.4 ps at 10 ps uncertainty (u_col.odd_buffer[1][3] to u_col.odd_buffer[1][332]), 124.6 mW and a drop of 0.98%. Its frozen check found no change of ports, pins, pin order, outline, M8 or M9 against the released C-stepping.
