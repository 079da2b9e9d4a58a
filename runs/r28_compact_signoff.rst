Run 28: the compact derivative signed off
=========================================

The derivative's layout (``make compact-final``, 8 threads, on the sources of commit 9553ecb and the layout scripts of commit 2357885) is the layout of run r27, byte for byte (final.def sha256 e0dae478...). The stages took about 10 minutes. ``signoff run signoff/ccp_compact.toml`` then ran twice on it in the working build: the first run (46 min, 15.0 GB at the peak) passed every check but one,

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ccp_compact: run once with --record, and commit it
    SIGNOFF FAIL ccp_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

because a new level has no recorded figures yet, and the second, with ``--record``, wrote its figures to runs/signoff.csv:

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 50 min 42 s and 14.8 GB at the peak, beside other work on the machine. Every figure below is the same in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - result
   * - setup slack, func, SS
     - 0 or more
     - +24.2 ps, u_ingest.fit_y[16] to u_fit.cross_low[39] (the fit's cross sum)
   * - hold slack, FF, 10 ps uncertainty
     - 0 or more
     - +8.3 ps, rp_wdata[19] to u_register_port.wdata[19] (a register port input)
   * - setup in shift mode
     - 0 or more
     - +533 ps
   * - worst data-net slew, capacitance
     - 100 ps
     - 97.4 ps at SS, no pin over
   * - clock skew, latency, slew at TT
     -
     - 25.3 ps, 258 ps, 24.1 ps (limit 60)
   * - port skew, clk at SS
     - 50 ps
     - 9.3 ps
   * - cell_area_um2, die_area_um2
     - 14,800, 39,000
     - 14,378 (E1: 17,084), 38,757 (E1: 42,025)
   * - synth_cells, registers
     -
     - 82,869 (E1: 97,704), 14,271 (15,095)
   * - power_mw (internal, switching, leakage, of which macros)
     - 94
     - 77.53 (33.34, 14.26, 1.92; 39.68 in the macros), E1: 84.13
   * - static IR drop, VDD and VSS
     - 3%
     - 0.70%, 0.66%
   * - router violations, DRC, LVS
     - none
     - 0, pass, pass
   * - frozen: ports and pin order against the E1 routed layout
     - no change
     - 0 changes, 0 changes
   * - bench cycles: 32x32 block, 4x4 latency, 64x64 area
     - 1,600, 80, 8,230
     - 1,492, 75, 7,474
   * - coverage: lines, branches
     - 90%
     - 99.1%, 98.6%
   * - mutants: all, control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
   * - SLVT share, hold cells (own layout figures)
     - 28%, 10%
     - 1.10%, 2.70% of cell area
   * - largest distance from a standard cell to a spare cluster (own check)
     - 15 um
     - 14.5 um, 76 clusters of 22 cells

The worst setup path moved from the lanes' rate (E1) to the fit, because the rate loop lost its pick stage's wide registers and the tree stage's repair now works on real placements. The worst hold path is a register port input against its 2.0 ns budget, as in the earlier levels' fast corner.

The command's rtl check proves 12,911 of the 14,394 registers' next states of the synthesized netlist against the RTL and leaves the rest to 64 random runs of 20,000 cycles (no difference). ``make compact-equiv`` proves the whole synthesized netlist equal to the derivative's RTL with the equivalence tool, and the command's equiv check proves the routed layout equal to that netlist (14,382 of 14,382 registers).

Equality with the released function
-----------------------------------

* The locked bench and the model, unchanged: every decision word and cycle figure as for the E-stepping.
* ``make lockstep``: 12 of 12 runs with no mismatch on the 7 output ports and the 56 outputs of u_sequencer, u_select and u_ingest; 334 CONTROL writes landing alike in both designs (73 in round 0, 37 in round 1, 36 in round 2, 188 between rounds); largest values of the trimmed bounds: 16 of 16 slots, ring bases up to 508, a stream up to 4 beats ahead of its block's first beat (the assertion allows 6). ``make lockstep-faults``: each of the eight planted faults fails with its expected first mismatch, and the bound table refuses a unit with an unlisted assertion.
* The lanes: ``make compact-lane-equiv`` proves the derivative's lane equal to the released lane (EQUIVALENT, 1 min 42 s).
* The transform engines: each synthesized netlist is proved equal to its own RTL (``make unit-equiv-rtl``, 23 s and 32 s), but against the released engines the equivalence tool stays undecided. ``make compact-unit-equiv`` ends INCONCLUSIVE on the row engine at 902 s ("no relation between the registers was found", 1,097 registers without a partner, with a written relation of the stored sums to the released e[n] + e[N/2-1-n]) and on the column engine at 484 s with both syntheses' stages as hints; both planted sign faults give NOT-EQUIVALENT in 21 s and 41 s. A chain through hand-written intermediate engines (the coefficient table looked up after the select register, then the split taken after the released e registers) was tried: its first step stayed INCONCLUSIVE at 600 s with 6,478 of 6,658 goals proved, the open ones being the even group sums' next states. Run again alone on a quiet machine (23 min 41 s), the target gave the same: the row engine INCONCLUSIVE at 888 s and the column engine at 461 s, both with "no relation between the registers was found", and the planted faults NOT-EQUIVALENT in 18 s and 25 s, so machine load is not the cause. The target fails and is listed in tb/pending. In its place, ``make engine-compare`` runs each derivative engine beside the released engine on the same random inputs and compares every output in every cycle: four seeds of 20,000,000 cycles an engine, with about 4,000 resets a run (most of them inside a block), a quarter of the time on inputs that follow no handshake, and every block size completed more than 4,000 times, gave no mismatch (1 min 55 s at two runs at a time). ``make engine-compare-fault`` shows each engine's planted sign fault failing within 60 cycles.

Own checks
----------

``make own-checks-compact`` passed on the signed-off layout in 7 min 55 s: the floorplan check (8 of 8, utilization 53.3% at placement), the spare distance (14.5 um) and its faulty case (75 clusters, 19.3 um, FAIL as it must), the reset simulation (5 control outputs known after reset), the scan shift through all 16 chains (79 to 956 flip-flops, 14,415 in all), the layout figures (SLVT 1.10%, hold cells 2.70%), the hand-off views and the clock figures. The floorplan stage ran again there with the metal revision's pins after CI's run with the A-stepping's, and wrote the same database, so the grid and later stages did not run.

::

    clock_figures: clk/registers  14339 registers, insertion 253.1 to 277.5 ps (mean 265.3), skew 24.4 ps, depth 6 to 7
    clock_figures: clk/srams      14 SRAM clock pins, insertion 284.3 to 300.7 ps, +19.0 to +35.4 ps from the registers' mean; skew over all 47.6 ps

Released levels
---------------

The derivative changed two shared layout scripts, each with a mode that only the derivative sets (flow/floorplan.tcl's pin order and macro spacing, flow/place.tcl's placer repair). With the changed scripts, the A-stepping's placed DEF from the CI run at e9ca5aa and from the working build is byte-identical to release 1.4's (run r24), and the E-stepping base's place stage, run again from its scan stage, gave a place.def byte-identical to its own; the floorplan DEFs of both were compared the same way in run r26. The routed layouts of the released levels were not rebuilt.

CI
--

.ci/run in a fresh clone of e9ca5aa with an empty HOME, nothing else running, passed in 1,113 s (18 min 33 s), with its three chains side by side: the released benches, the A-stepping's synthesis, proofs and placement, and the derivative's synthesis and proof (EQUIVALENT), bench with coverage and mutants, lockstep with its faults and engine comparisons, then the early sign-off of both placed layouts.

What is left open
-----------------

* The transform engines' proofs against the released engines, above.
* The ingest's rewrite holds for every input by the depth of its FIFOs, but the tool left it undecided (INCONCLUSIVE at 1,800 s); it rests on the bench, the lockstep and its assertions.
* The RTL saved 1,653 um2 of placed area against the plan's 2,000; the layout recovered the rest (run r27).
* ``make signoff`` over the eight levels was not run.
* Both sign-off runs were made before the derivative's extra bench was added to signoff/ccp_compact.toml; the mutant and coverage checks with it were run alone (``--only design,bench,coverage,mutants``: 30 of 30 and 19 of 20 caught).
