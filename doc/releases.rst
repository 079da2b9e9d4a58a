Release history
===============

The block ``ccp`` has been released five times, and an eighth level, the compact derivative, is signed off in the working build, as is every level on the sources mended after release 1.4. Every release was built from a clean checkout of its commit and signed off there with the release bars (``signoff run --release``). The current targets and results of the A- and B-steppings, the E-stepping and the derivative are in README.rst, Targets and results; those of the other revisions as released are below, and as signed off in the working build on the mended sources under Resets, register port and hand-off abstract. Every figure names the run in runs/ that made it.

The block is one level, with no hardened partition inside it, so there is no hierarchy to time flat. The sign-off command's timing of the block is its whole timing.

Targets and results of the C-stepping, the speed grade and the D-stepping
--------------------------------------------------------------------------

The README gives the targets and results of the A- and B-steppings, the hand-off's two revisions, and of the E-stepping. Those of the three revisions between them are these, as signed off in the runs named (timing is the sign-off command's, with extracted parasitics, 5% OCV and the specification's uncertainties).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - C-stepping (r12, r13, r14)
     - 1.1 GHz speed grade (r16, r17, r18)
     - D-stepping (r19, r20)
   * - setup slack, clk 1.0 GHz (speed grade 1.1 GHz) and rclk 200 MHz, func, SS
     - 0 or more
     - +34.5 ps
     - +13.1 ps
     - +17.2 ps (run r20)
   * - hold slack, FF, uncertainty 10 ps (the A-stepping's 5 ps raised for the B-stepping and kept by every later level)
     - 0 or more
     - +4.8 ps
     - +9.4 ps
     - +9.4 ps
   * - setup and hold in shift mode, 100 MHz
     - 0 or more
     - +513 ps, +4.8 ps
     - +352 ps, +9.4 ps
     - +465 ps, +9.4 ps
   * - data-net transition
     - 150 ps (B, C and the speed grade: 100 ps)
     - pass at 100 ps
     - pass at 100 ps (86.7 ps after the clock-net ECO)
     - pass at 100 ps (84.1 ps at an SRAM clock gate)
   * - port budgets, port-register skew
     - locked budgets; 30 ps
     - pass; 23 ps
     - pass; 12 ps (limit 45 ps at 0.909 ns)
     - pass; 20 ps
   * - clock insertion at the registers, SS (clk; rclk), and skew; SRAM clock pins against the registers' mean (run r10)
     - SRAM pins on the register tree (no limit on the figures)
     - same tree and one added sink: 254 to 284 ps, skew 30 ps
     - new tree: 250 to 278 ps (262 ps), skew 28.5 ps; SRAM pins +3.9 to +30.1 ps, at leaf depth (run r18)
     - new tree: 247 to 278 ps (262 ps), skew 31 ps; SRAM pins +23 to +37 ps, each behind its own clock gate at leaf depth (run r20)
   * - SLVT share of cells
     - 28% (plan: 20%)
     - 2.84%
     - 3.06%
     - 2.01%
   * - static IR drop per rail, each SRAM at its workload figure plus 2 mW (speed grade 2.2 mW), as the power figure takes it
     - 3%
     - 0.82%
     - 0.98% (each SRAM at its workload figure plus 2.2 mW)
     - 0.71%
   * - hold buffers, share of standard-cell area (cells that hold repair inserted; every cell of the hold masters, the layout log's upper bound, in brackets)
     - 10% after the ECO
     - 1.60% (2.18%)
     - 1.39% (2.63%)
     - 1.25% (2.66%)
   * - cycles per 32x32 block (workload)
     - 1,600
     - 1,556 (run r29)
     - 1,556 at 0.909 ns (run r29)
     - 1,556 (run r29)
   * - 4x4 latency, last residual beat to dec_valid
     - 80 cycles
     - 75 (67 with CCP_OFF at 1)
     - 75
     - 75
   * - cycles per 64x64 area, mixed sizes (ctu)
     - 8,230
     - 7,474
     - 7,474
     - 7,474
   * - utilization at placement (cells over core less macros and halos)
     - 52% at the start
     - frozen
     - 53.4% (same die)
     - 52.5% (same die)
   * - cells at synthesis (standard cells of the synthesized netlist; without its 568 buffers and 2 ties in brackets)
     - about 50,000 (ceiling 100,000)
     - 93,125 (92,553), the patched netlist
     - 98,902 (97,950), the patched RTL at 0.909 ns
     - 97,621 (96,647), the patched RTL with the SRAM clock gates
   * - routing, DRC, LVS
     - no violation
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - cells moved by the ECO
     - 2% of placed cells
     - 0 of 116,206 (385 added, 239 removed)
     - not applicable (new layout; the clock-net ECO resized 1 buffer)
     - not applicable (new layout, with the pins, pin order, macro placement and power grid of the released C-stepping)
   * - power on the sustained workload (power_mw, an estimate with the SRAMs at their Liberty figure plus 2 mW, speed grade 2.2 mW)
     - not a goal
     - 111 mW
     - 125 mW
     - 84.3 mW against a goal of 94 mW (the C-stepping's 111 mW less 15%)

The D-stepping's power against the C-stepping's, by kind, from the sign-off command's power analysis on the same workload (runs r19 and r20). Each SRAM is counted at its Liberty figure plus the 2.0 mW that the limits add, so these are estimates on the macro's typical-only view.

.. list-table::
   :header-rows: 1

   * - kind
     - C-stepping
     - D-stepping
   * - the 14 SRAMs: clock pins and accesses (Liberty internal power)
     - 37.74 mW
     - 9.77 mW
   * - the 14 SRAMs: switching and leakage
     - 2.11 mW
     - 1.94 mW
   * - the 14 SRAMs: 2.0 mW each, added
     - 28.00 mW
     - 28.00 mW
   * - registers
     - 18.18 mW
     - 17.77 mW
   * - logic
     - 17.26 mW
     - 18.97 mW
   * - clock buffers and gates
     - 7.80 mW
     - 7.82 mW
   * - total (power_mw)
     - 111.09 mW
     - 84.26 mW

Resets, register port and hand-off abstract, toward release 1.5
---------------------------------------------------------------

Three defects of release 1.4 are mended in the sources that every level shares (run r29). The register port repeats the access it captured when a request is still held after rst_n, instead of loading the lines the master drives by then. Each reset synchronizer has four stages: the port masks close on the first or second edge after a reset falls, from the second stage, and the logic behind them takes the reset two edges later, from the fourth, with every path from the reset pins bounded and reported (specification, Resets and clock gates; interface specification, Resets). The hand-off abstract leaves the reserved M7 tracks free of obstructions. The E-stepping's metal revision was carried over to the new synthesis of its base (scripts/remap_pins.py and hand-written rewires of two lanes' rate starts), and the A-stepping keeps the released pins (flow/pins_released.def), which the pin placer would have ordered anew.

The locked bench's workload run now measures the block period over the blocks of equal candidate lists: 1,556 cycles on every level (runs r29 and r30), where its earlier window printed 1,492.

Every level was laid out again from the mended sources and signed off in the working build, one ``signoff run --record`` at a time (runs r29 and r30). The derivative's layout takes a transition ECO on its routed database (flow/eco_slew.tcl) for the nets behind the test_mode port's buffer; the metal revision moves with its rewires two pins of gates that the base's repair split off the rewired adders, and buffers the nets of the lanes' Rice loop from the spares where they read over 90 ps at placement; the C-stepping's frozen exceptions are written from its ECO's record (scripts/frozen_except.py); the speed grade's clock ECO aims at 85 ps.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off in the working build
     - setup func SS, hold FF, setup shift (ps)
     - cell area (um2)
     - power_mw
     - IR drop
   * - A-stepping (run r29)
     - SIGNOFF PASS, 28 passed
     - +16.4, +5.9, +585
     - 15,497
     - 110.37
     - 0.99%
   * - B-stepping (run r29)
     - SIGNOFF PASS, 29 passed
     - +16.4, +9.1 (10 ps), +585
     - 15,574
     - 110.40
     - 0.99%
   * - C-stepping (run r30)
     - SIGNOFF PASS, 29 passed
     - +16.4, +9.0 (10 ps), +507
     - 15,589
     - 110.41
     - 0.99%
   * - speed grade, 1.1 GHz (run r30)
     - SIGNOFF PASS, 29 passed
     - +15.0, +5.8 (10 ps), +426
     - 17,051
     - 124.32
     - 1.06%
   * - D-stepping (run r30)
     - SIGNOFF PASS, 29 passed
     - +12.7, +6.3 (10 ps), +475
     - 16,639
     - 83.49
     - 1.04%
   * - E-stepping base (run r30)
     - SIGNOFF PASS, 29 passed
     - +17.1, +6.3 (10 ps), +384
     - 16,822
     - 84.06
     - 0.88%
   * - E-stepping metal revision (run r30)
     - SIGNOFF PASS, 29 passed
     - +2.4, +6.3 (10 ps), +384
     - 16,822
     - 84.07
     - 0.88%
   * - compact derivative (run r30)
     - SIGNOFF PASS, 29 passed
     - +35.5, +7.9 (10 ps), +575
     - 14,360
     - 77.41
     - 0.77%

The netlist proofs on the mended sources gave EQUIVALENT for the C-stepping, the speed grade, the D-stepping, the derivative and its lanes (run r29); the E-stepping metal revision's netlist is proved equal to its patched RTL (run r31), and the derivative's engine proofs (make compact-unit-equiv) stay undecided (runs r31 and r32).

From a clean checkout of commit bfbc1e6, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt all eight layouts byte-identical to the working build and gave SIGNOFF PASS on each level with the release bars, every figure of runs/signoff.csv as above; every build and own check passed, and so did the netlist proofs of the C-stepping, the speed grade, the D-stepping, the metal revision, the derivative and its lanes. The target failed on make compact-unit-equiv alone (run r32), so release 1.5 is not made.

Compact derivative, toward release 1.5
--------------------------------------

The compact derivative ``ccp_compact`` is the next release's new level. It has the E-stepping metal revision's function with 16% less cell area on a 7.8% smaller die (compact/, signoff/ccp_compact.toml, its limits signoff/ccp_compact.limits.toml, runs r25 to r28). Its RTL is the E1 patched copy with six units of compact/rtl/ in place of the released ones and one more: the two transform engines, with a new 8-tap even product, with the even half split again, the coefficient select and sequencer with fields set from the order of the blocks, the lanes and the ingest with fewer registers. The layout uses the released scripts with compact/settings.tcl, on a 234.5 x 158.0 um core with the E1 pin order spread over the shorter edges. Its first sign-off in the working build was on the layout that ``make compact-final`` built from commit 2357885 (run r28), on the sources of release 1.4; on the mended sources its layout takes a transition ECO on its routed database, and its sign-off of run r30 is in the section above. Run r28 gave:

::

    SIGNOFF PASS ccp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - compact derivative (run r28)
   * - setup slack, func, SS; hold slack, FF (10 ps uncertainty)
     - 0 or more
     - +24.2 ps (u_ingest.fit_y[16] to u_fit.cross_low[39]); +8.3 ps (rp_wdata[19] to u_register_port.wdata[19])
   * - routed standard-cell area, spares included
     - 14,800 um2
     - 14,378 um2 (E1: 17,084)
   * - die area
     - 39,000 um2
     - 38,757 um2
   * - power_mw on the sustained workload
     - 94 mW
     - 77.53 mW (E1: 84.13)
   * - static IR drop, VDD and VSS
     - 3%
     - 0.70%, 0.66%
   * - cells at synthesis, utilization at placement
     -
     - 82,869, 53.3%
   * - cycles per 32x32 block, 4x4 latency, cycles per 64x64 area
     - 1,600, 80, 8,230
     - 1,556, 75, 7,474 (runs r29 and r30)
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20 (30 of 30, 19 of 20 with the derivative's extra bench)

Open before the release: the transform engines' proofs against the released engines are undecided, so ``make compact-unit-equiv`` fails, and with it ``make signoff`` from a clean checkout, where every other job passed (run r32).

Release 1.4
-----------

Release 1.4 is commit ee75f7e, signed off in runs r22, r23 and r24.

Release 1.4 adds the E-stepping, the D-stepping with spare cells and its first change made in the metal masks alone. The base ``ccp_e0`` is the D-stepping's synthesized netlist, unchanged, laid out anew on the released die, pins, pin order, macro placement and power grid with 76 spare clusters of 22 cells (eco/e0/, run r22). The metal revision ``ccp_e1`` counts each candidate weight's own syntax bins, log2_res_scale_abs_plus1 and res_scale_sign_flag, in its rate (doc/spec.rst, Scoring a candidate), made only by rewiring 149 spares of the base's routed database on M1 to M4 (eco/e1/, run r23). The limits of both (signoff/ccp_e0.limits.toml and signoff/ccp_e1.limits.toml) are the D-stepping's. Each level's sign-off file has a [frozen] table: the base's against the released C-stepping's layout, the revision's against the base's.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - limits
     - views (``make handoff``)
   * - E0, base with spares
     - ``signoff run signoff/ccp_e0.toml --release``: SIGNOFF PASS ccp_e0, 30 passed (run r24)
     - signoff/ccp_e0.limits.toml, the D-stepping's limits; [frozen] against the C-stepping's layout: ports, pins, pin order, outline, M8 and M9
     - build/e0/pnr/views, with the spare table spares.tsv
   * - E1, metal revision
     - ``signoff run signoff/ccp_e1.toml --release``: SIGNOFF PASS ccp_e1, 30 passed (run r24)
     - signoff/ccp_e1.limits.toml, the D-stepping's limits; [frozen] against the base's layout: ports, pins, pin order, outline, base layers, clock tree, M5 to M9 and V4 to V9
     - build/e1/eco/views, with spares.tsv and the table of spares used, spare_use.tsv
   * - A-, B-, C- and D-steppings and the speed grade
     - ``signoff run --release`` on each level's signoff/<level>.toml: SIGNOFF PASS (run r24)
     - as at release 1.3
     - as at release 1.3

.. list-table::
   :header-rows: 1

   * - figure
     - D-stepping (run r20)
     - E0, base with spares (run r22)
     - E1, metal revision (run r23)
   * - spare cells
     - none
     - 76 clusters of 22 cells: 1,672 cells, 169.5 um2, 1.0% of the cell area; largest distance from a standard cell to its nearest cluster 14.9 um (at most 15 um)
     - 149 taken in 20 clusters: 68 gates, 15 flip-flops, 66 buffers (7 of them AO22x1 wired as buffers)
   * - utilization at placement
     - 52.5%
     - 53.1%
     - the base's
   * - scan flip-flops on the 16 chains
     - 15,072
     - 15,224 (152 spare), chains of 79 to 1,010
     - the base's chains; the 15 spare flip-flops taken keep their places in them
   * - nets changed, layers changed
     - not applicable
     - not applicable (new layout)
     - 235 nets (134 new, 63 gain pins, 46 lose pins) and 33 tie nets routed again; M2 to M4 and V1 to V3 only
   * - setup, hold (func, SS and FF at 10 ps)
     - +17.2 ps, +9.4 ps
     - +19.5 ps, +6.5 ps
     - +19.5 ps, +6.5 ps
   * - changed paths' setup, by our extraction (``make e1-paths``)
     - not applicable
     - rate loop +102.8 ps, fit weight bit 3 +104.0 ps
     - rate loop +67.0 ps, fit weight bit 3 +29.7 ps, head copy +159.8 ps, spare flip-flops taken +198.3 ps; hold 23 ps or more
   * - SLVT share, hold cells' share of cell area
     - 2.01%, 1.25%
     - 3.73%, 1.15%
     - 3.73%, 1.15%
   * - static IR drop per rail
     - 0.71%
     - 0.89%
     - 0.89%
   * - power_mw (goal 94 mW)
     - 84.26 mW
     - 84.12 mW
     - 84.13 mW

From a clean checkout of the release commit, ``make -j2 signoff SIGNOFF_FLAGS=--release`` ran as one target in 5 h 22 min 51 s (run r24). It rebuilt all seven layouts byte-identical to the working build (E0 b9fc2b8e, E1 b8fc7c6c), passed every own check, and gave:

::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target itself exited 2. Of its four netlist proofs, three passed in it, but the C-stepping's (``make c-equiv``) ended INCONCLUSIVE at its 600 s wall-clock budget while a sign-off run took most of the machine, and a time-out is no pass. Run again alone in the same checkout after the sign-off runs, it gave EQUIVALENT in 433 s. make signoff now runs the proofs after the last sign-off run with nothing beside them, and that proof has a budget of 1200 s (doc/design_review.rst, row 31); the target so changed has not been run whole. Its figures equal those of the README and of the table above.

Open at release 1.4, beyond the items of the releases below:

* The revision keeps one stub at M5 and above: the wire of the one-pin net _069269_ from VIA45 up, whose pin moved (run r23). The [frozen] table holds M5 to M9 to the base, so the stub stays as a wire with no load.
* The base's layout holds the paths into the lanes' rate registers and the fit's weight bit 3 to 60 ps inside the functional requirement (eco/e0/layout.sdc). That is a layout constraint only; sign-off times both levels with the functional constraints.
* The tap check (scripts/tap_check.py) needs the base's routed layout, so it runs in the own checks of ``make signoff`` and not in CI; CI runs the revision's model tests and bench.
* The changed paths' setup and hold are our extraction's figures; the sign-off command's slack check times the whole revision and gives its worst paths, which are the base's own.
* The release's target exited 2 on the C-stepping's proof, which ran out of its time budget beside a sign-off run and passed run alone. make signoff as changed after it (the proofs alone after the sign-off runs, that proof's budget 1200 s) has not been run whole.

Release 1.3
-----------

Release 1.3 is commit d21e0e0, signed off in runs r20 and r21.

Release 1.3 adds the D-stepping, a power-recovery revision of the 1.0 GHz part with the C-stepping's function, die, pins and cycle counts. The C-stepping's power analysis showed that 37.7 of its 111 mW went into the SRAMs' clock pins, which the macro's Liberty charges on every edge, while each SRAM is accessed in only 15 to 68% of the cycles of the workload (run r19). One more patch on the C-stepping's sources (eco/d/rtl.patch) gives each SRAM wrapper a clock gate enabled by the macro's ce, with an assertion that the gate is open on every edge with ce high. The D-stepping is synthesized at 1.0 GHz and laid out anew with the same scripts, with each gate as its SRAM's leaf clock driver and a clock-net transition target of 80 ps in the tree and routing stages (eco/d/, signoff/ccp_d.toml, its limits signoff/ccp_d.limits.toml). Its first layout passed sign-off in the working build:

::

    SIGNOFF PASS ccp_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (run r20)
     - C-stepping
     - D-stepping
   * - power_mw on the sustained workload (SRAMs at their Liberty figure plus 2.0 mW)
     - 111.09 mW
     - 84.26 mW (goal 94 mW)
   * - the 14 SRAMs' internal power
     - 37.74 mW
     - 9.77 mW
   * - worst setup path, func SS
     - +34.5 ps
     - +17.2 ps, u_col.compute_buffer to u_col.u_even.high_sum[2][20]
   * - worst hold path, FF at 10 ps
     - +4.8 ps
     - +9.4 ps, u_ingest.half_cr[20] to u_ingest.alloc_qp_cr[5] (scan input)
   * - SLVT share
     - 2.84%
     - 2.01%
   * - static IR drop (VDD, VSS)
     - 0.77%, 0.82%
     - 0.70%, 0.71%

The routed D-stepping (``make doc/images/ccp_d_routed.png`` draws it from the routed DEF):

.. image:: images/ccp_d_routed.png
   :alt: routed D-stepping, same die, pins and macros as the C-stepping

These power figures rest on the macro's typical-only Liberty and are estimates. After the changes to the layout scripts, the A-stepping's tree and routing and the speed grade's whole layout were run again in the working build, and the routed DEFs of the A-, B- and C-steppings and the speed grade are byte-identical to those of run r18 (SHA-1 8c70cab6, 09799936, 15954898 and 96d53289).

From a clean checkout of the release commit, ``make -j2 signoff SIGNOFF_FLAGS=--release`` ran as one target in 4 h 38 min 41 s and exited 0 (run r21). It rebuilt all five layouts byte-identical to the working build (the D-stepping's DEF 9ed37a10), passed every own check and the three netlist proofs, and gave:

::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_d: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the README. CI (.ci/run) passed alone in 18 min 39 s at commit b0c288f, whose build inputs are those of the release. What stays open at this release, beyond the items of the releases below: the D-stepping's equality with the C-stepping at the ports rests on the unchanged bench and not on a proof, the SRAM gate's assertion relies on ce coming from registers alone, the read-capture registers stay on the free clock (about 1.4 mW), and the release run started 2 h 13 min into a session rather than at its beginning. Nothing is pending.

Release 1.2
-----------

Release 1.2 is commit a288b76, signed off in runs r17 and r18. It adds the 1.1 GHz speed grade, which is the C-stepping's RTL, unchanged, synthesized at a clk period of 0.909 ns and laid out anew with the same scripts on the die, pins, pin order, macro placement and power grid of the 1.0 GHz part (fast/, signoff/ccp_fast.toml, runs r15 to r17). The flow takes the period from the mode files, so the released revisions stay buildable as released. The speed grade's limits (signoff/ccp_fast.limits.toml) are the C-stepping's at 0.909 ns, with the stream budgets of the core kept at 400, 450 and 500 ps.

The synthesis of the patched RTL at 0.909 ns has 98,902 standard cells (97,950 logic cells), and its placement measured 53.4% on the same core (runs r15 and r17). The last violation of the speed grade, one clock-net transition, was mended by a scripted ECO on the routed database (flow/eco_clock.tcl, run r17). The routed speed grade (``make doc/images/ccp_fast_routed.png`` draws it from the routed DEF):

.. image:: images/ccp_fast_routed.png
   :alt: routed speed grade, same die, pins and macros as the 1.0 GHz part

From a clean checkout of the release commit, the layouts of all four were rebuilt byte-identical to those of the working build, and those of the A-, B- and C-steppings to release 1.1. ``signoff run --release`` then gave SIGNOFF PASS on the speed grade and on all three revisions, with every own check and both new proofs passing (run r18). In that checkout the steps of ``make signoff`` were run one after another rather than as the one target, and the drop estimates were made in the working build on the same layouts (run r17). Nothing was left pending at the release.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - limits
     - views (``make handoff``)
   * - 1.1 GHz speed grade
     - ``signoff run signoff/ccp_fast.toml --release``: SIGNOFF PASS ccp_fast, 30 passed
     - signoff/ccp_fast.limits.toml: the C-stepping's limits at a clk period of 0.909 ns, with the stream budgets at 400, 450 and 500 ps, crossings bounded to 0.909 ns and 2.2 mW an SRAM for the drop; the [frozen] table against the released C-stepping (ports, pins, pin order, outline, M8 and M9)
     - build/fast/eco/views
   * - A-, B- and C-steppings
     - ``signoff run --release`` on signoff/ccp.toml, signoff/ccp_b.toml and signoff/ccp_c.toml: SIGNOFF PASS ccp, 29 passed; SIGNOFF PASS ccp_b, 30 passed; SIGNOFF PASS ccp_c, 30 passed (run r18)
     - as at release 1.1
     - as at release 1.1

The speed grade's worst setup path is a lane's cost adder, g_lane[1].u_lane.final_size[0] to g_lane[1].u_lane.result_cost[18] (+13.1 ps at SS), and its worst hold path is a scan path at the fast corner, u_col.odd_buffer[1][3] to u_col.odd_buffer[1][332] (+9.4 ps with 10 ps uncertainty). SLVT is 3.06% of its cells against the cap of 28%. The C-stepping's patched netlist and the speed grade's synthesized netlist are both proved equal to the patched RTL by the equivalence tool in ``make signoff`` (``make c-equiv``, ``make fast-equiv``).

Open or unmeasured at release 1.2, beyond the items of releases 1.1 and 1.0 below:

* The released bench draws clk with a half period rounded to 1 ps, so it runs the speed grade at 0.910 ns, and the workload's power is taken at a period 0.1% longer than the signed-off one.
* The power and drop analyses take each SRAM at its Liberty figure on the workload plus the specification's figure (about 4.85 mW at 1.0 GHz and 5.31 mW at 1.1 GHz), so the SRAMs' share is counted twice over. scripts/ir_estimate.tcl gives the drop at either figure alone as an estimate (doc/spec.rst, Floorplan, and run r17).
* The speed grade's SRAM clock pins arrive 3.9 to 30.1 ps after the registers' mean at the slow corner, which no limit holds, as on the 1.0 GHz part.
* The three surviving mutants of the C-stepping's copy survive in the speed grade's sign-off too, within its bars.

Release 1.1
-----------

Release 1.1 is commit df3db2a, signed off in run r14. It holds the A-, B- and C-steppings.

The C-stepping adds the control bit CONTROL[1] CCP_OFF (doc/interface.rst, Register map) as a functional ECO on the routed B-stepping. Its RTL, model and testbench changes are patches in eco/c/ that make applies to a copy of the sources, and flow/eco_c.tcl brings the changed registers' cones into the B-stepping's database (run r12). Its limits (signoff/ccp_c.limits.toml) are the B-stepping's, with its goals, the outline and a [frozen] table against the B-stepping.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - limits
     - views (``make handoff``)
   * - A-stepping
     - ``signoff run signoff/ccp.toml --release``: SIGNOFF PASS ccp, 29 passed
     - as at release 1.0
     - build/pnr/views
   * - B-stepping
     - ``signoff run signoff/ccp_b.toml --release``: SIGNOFF PASS ccp_b, 30 passed
     - as at release 1.0
     - build/eco_b/views
   * - C-stepping
     - ``signoff run signoff/ccp_c.toml --release``: SIGNOFF PASS ccp_c, 30 passed
     - signoff/ccp_c.limits.toml: the B-stepping's limits and goals, the outline goal, at most 2% of placed cells moved, and the [frozen] table against the B-stepping (ports, pins, pin order, outline, M8 and M9, the clock tree with the CCP_OFF flip-flop as its one added sink, placement with the removed cells listed)
     - build/eco_c/views

The C-stepping's ECO added 385 cells (350 of the changed registers' cones, the CCP_OFF scan flip-flop and 34 slew buffers), removed 239 (205 gates of the old cones and 34 repair buffers), and resized and moved none (runs r12, r14). Its final netlist is proved equal to build/c/netlist/ccp.v, the A-stepping's synthesized netlist with the patched cones, by the sign-off command's equiv check. At release 1.1 that netlist was proved against the patched RTL only by the command's rtl check, with the lanes' lambda products left to random simulation. Release 1.2 adds the equivalence tool's proof of it against the patched RTL (``make c-equiv``, EQUIVALENT, run r16).

Release 1.1 also writes the Liberty models of the hand-off views without the constraints' driving cell. On this layout they are byte-identical to those of release 1.0 (run r14).

Open or unmeasured at release 1.1, beyond the items of release 1.0 below:

* With CCP_OFF at 1 the bench measures 1,556 cycles per 32x32 block and a 67-cycle 4x4 latency, against no target.
* The sign-off command's mutant draw put no mutant in the new logic, so the command's mutant figures say nothing of it. Four hand-made mutants of that logic each fail the patched bench (doc/verification.rst, C-stepping).
* The C-stepping's worst setup path (+34.5 ps) is the ECO's own path from CCP_OFF through the candidate count. A later revision could register CCP_OFF once more beside the sequencer.

Release 1.0
-----------

Release 1.0 is commit 2249ece, signed off in run r11. It holds the A- and B-steppings.

The RTL was frozen at commit a3beed1. At synthesis the design is about 93,000 cells, against the plan's estimate of 50,000: 92,981 standard cells (the sign-off command's synth_cells) and 92,411 without buffers and ties (its logic_cells). Synthesis's own count of 92,995 in run r01 includes the 14 SRAM macros. The outline was therefore fixed at RTL freeze from the measured area, 12,881 um2 of standard cells at synthesis (14,380 um2 after the scan swap, taps included), with a core of 245.9 x 163.6 um sized for 52% utilization of that area (run r01). Placement measured 51.2% (run r09). Since the freeze an RTL change needs a reason from a report, a review or a failing test.

The B-stepping is the A-stepping's routed database after the scripted hold and transition ECO (flow/eco_b.tcl), with [frozen] checks against the A-stepping's layout. Its limits (signoff/ccp_b.limits.toml) are the specification's A-stepping limits with the ECO's hold uncertainty of 10 ps and data-net transition of 100 ps.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - limits
     - views (``make handoff``)
   * - A-stepping
     - ``signoff run signoff/ccp.toml --release``: SIGNOFF PASS ccp, 29 passed
     - the specification's, locked in signoff/ccp.limits.toml, with the outline fixed at RTL freeze (die 42,025 um2 at most)
     - build/pnr/views
   * - B-stepping
     - ``signoff run signoff/ccp_b.toml --release``: SIGNOFF PASS ccp_b, 30 passed
     - signoff/ccp_b.limits.toml: the same with hold uncertainty 10 ps and data-net transition 100 ps, and the [frozen] table against the A-stepping
     - build/eco_b/views

Each views folder holds the routed database, DEF, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order and the run table (doc/integration.rst, Hand-off views).

Open or unmeasured at release 1.0:

* Three mutants survive, within the bars (doc/verification.rst, Not covered).
* Paths through the SRAMs, and the SRAM's share of power and IR drop, rest on the macro's typical-only view and are estimates.
* The SRAM clock pins arrive 18 to 33 ps after the registers' mean at the slow corner, which no limit holds.
* The other items of doc/verification.rst, Not covered, remain: one clock ratio in the bench, and no gate-level simulation with delays.
