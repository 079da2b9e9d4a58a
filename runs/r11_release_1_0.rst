Run 11: release 1.0, both revisions from a clean checkout with the release bars
===============================================================================

``make signoff PNR_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2249ece, with build/ empty and the locked limits beside the checkout, so that the lock check ran too. The target synthesized, laid out the A-stepping to GDS, ran the B-stepping ECO, the own checks of both revisions, and ``signoff run --release`` on signoff/ccp.toml and signoff/ccp_b.toml, one after the other. Wall time 61 minutes (3,680 s), exit 0.

Both routed DEFs are byte-identical to those of runs 07 to 09 (SHA-1 8c70cab6 for the A-stepping, 09799936 for the B-stepping), so the layouts signed off since commit 310c20a (A) and e45b425 (B) are the release's. Verdicts::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (19 of 19 items): every main figure lies within 2% of runs/signoff.csv. Own checks::

    xreset_sim: PASS on build_pnr_final, 5 control outputs known after reset
    scan_shift: PASS, 16 chains of 79 to 1000 flops shift at 10 ns
    layout_figures: slvt   3297 of 114969 cells SLVT = 2.87% (under 20%)  pass
    layout_figures: hold   2748 cells named hold*, 179.0 of 15758.2 um2 = 1.14% (under 10%)  pass
    clock_figures: PASS (slow and fast)
    special_nets: PASS, 2 nets, 135521 wires identical
    xreset_sim: PASS on build_eco_b_final, 5 control outputs known after reset
    scan_shift: PASS, 16 chains of 79 to 1000 flops shift at 10 ns
    layout_figures: slvt   3297 of 116238 cells SLVT = 2.84% (cap 28%)  pass
    layout_figures: hold   4017 cells named hold*, 252.9 of 15832.1 um2 = 1.60% (under 10%)  pass
    clock_figures: PASS (slow and fast)

.. list-table::
   :header-rows: 1

   * - figure
     - README (runs 07, 08)
     - A-stepping, run 11
     - B-stepping, run 11
   * - setup slack, func SS
     - +39.6 ps
     - +39.6 ps
     - +39.6 ps
   * - hold slack, FF
     - +5.9 ps, +6.0 ps at 10 ps
     - +5.9 ps
     - +6.0 ps
   * - shift-mode setup
     - +522 ps
     - +522 ps
     - +522 ps
   * - power on the workload
     - 111 mW
     - 111.05 mW
     - 111.09 mW
   * - bench: cycles per 32x32 block, 4x4 latency, cycles per 64x64
     - 1,492, 75, 7,474
     - 1,492, 75, 7,474
     - same RTL
   * - cells at synthesis (synth_cells)
     - 92,981
     - 92,981
     - same netlist
   * - die area (goal 42,025 um2)
     -
     - 42,024.6 um2
     - 42,024.6 um2
   * - moved cells (goal 2%)
     -
     -
     - 0%

Every figure equals the README's. The release bars left nothing out: the runs used no extra bench and no pending row. Mutants left the same three survivors as run 07, within the bars. The worst paths of each mode, from this run's reports, are in the records of runs 07 and 08.
