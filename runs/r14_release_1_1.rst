Run 14: release 1.1, the three revisions from a clean checkout with the release bars
====================================================================================

``make signoff PNR_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit df3db2a, with build/ empty, an empty HOME and the locked limits beside the checkout, so that the lock check ran too. The target synthesized the released RTL and the patched copy, laid out the A-stepping to GDS, ran the B-stepping ECO and the C-stepping ECO, the own checks of all three revisions, and ``signoff run --release`` on signoff/ccp.toml, signoff/ccp_b.toml and signoff/ccp_c.toml, one after the other. Wall time 144 minutes (8,643 s), exit 0; the first 15 minutes shared the machine with a CI run of the same commit.

The three routed DEFs are byte-identical to those of the working tree's build of the same commit, and the A- and B-steppings' to those of runs 07 to 11 (SHA-1 8c70cab6 for the A-stepping, 09799936 for the B-stepping, 15954898 for the C-stepping). Verdicts::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on all three (18, 19 and 19 items): every main figure lies within 2% of runs/signoff.csv, the C-stepping's against run 13. Own checks of the C-stepping (those of the A- and B-steppings read as in run 11)::

    special_nets: PASS, 2 nets, 135521 wires identical
    xreset_sim: PASS on build_eco_c_final, 5 control outputs known after reset
    scan_shift: 15072 stages in 16 chains, 15072 scan flops in the netlist
    scan_shift: PASS, 16 chains of 79 to 1001 flops shift at 10 ns
    layout_figures: slvt         3307 of 116384 cells SLVT = 2.84% (cap 28%)  pass
    layout_figures: hold         4016 cells named hold*, 252.9 of 15845.7 um2 = 1.60% (under 10%)  pass
    clock_figures: PASS (slow and fast)

The C-stepping's sign-off, excerpt::

    PASS  bench        16 of 16 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 469 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  frozen       9 of 9 items passed, 810 s
    PASS  slack        45 of 45 items passed, 1124 s
    PASS  rtl          7 of 7 items passed, 2430 s
    PASS  goals        5 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - README (runs 11, 13)
     - A-stepping, run 14
     - B-stepping, run 14
     - C-stepping, run 14
   * - setup slack, func SS
     - +39.6, +39.6, +34.5 ps
     - +39.6 ps
     - +39.6 ps
     - +34.5 ps
   * - hold slack, FF (B and C at 10 ps uncertainty)
     - +5.9, +6.0, +4.8 ps
     - +5.9 ps
     - +6.0 ps
     - +4.8 ps
   * - shift-mode setup
     - +522, +522, +513 ps
     - +522 ps
     - +522 ps
     - +513 ps
   * - power on the workload
     - 111 mW
     - 111.05 mW
     - 111.09 mW
     - 111.09 mW
   * - IR drop
     - 0.82%
     - 0.82%
     - 0.82%
     - 0.82%
   * - bench: cycles per 32x32 block, 4x4 latency, cycles per 64x64
     - 1,492, 75, 7,474
     - 1,492, 75, 7,474
     - same RTL
     - 1,492, 75, 7,474
   * - cells at synthesis (synth_cells; logic_cells)
     - 92,981 (92,411); C 93,125 (92,553)
     - 92,981 (92,411)
     - same netlist
     - 93,125 (92,553)
   * - cells added, removed, resized, moved
     - B 1,269, 0, 7, 0; C 385, 239, 0, 0
     -
     - 1,269, 0, 7, 0
     - 385, 239, 0, 0
   * - die area (goal 42,025 um2)
     - 42,024.6 um2
     - 42,024.6 um2
     - 42,024.6 um2
     - 42,024.6 um2

Every figure equals the README's. The release bars left nothing out: the runs used no extra bench and no pending row. Mutants left the same three survivors on all three revisions, within the bars; none fell in the C-stepping's new logic (the hand-made mutants of it are in doc/verification.rst, C-stepping).

Hand-off views. Commit df3db2a writes the Liberty models from the mode's constraints with their set_driving_cell lines left out (flow/views.tcl), since a driving cell hides the set_drive of the earlier script, and a model whose arcs carry the clock port's outside driver lets a top read hold too kindly. On the A-stepping of this commit, models written with the driving cell kept, with it kept and set_drive 0, and with it left out were byte-identical at both corners: the layout tool's model already left the input driver out, and the views of release 1.0 were not affected. With constraints that set no driving cell, the view script stops with an error, so the filter cannot fall silent if the constraints change.
