Release history
===============

The block ``ccp`` has been released four times. Every release was built from a clean checkout of its commit and signed off there with the release bars (``signoff run --release``). The current targets and results of every revision are in README.rst, Targets and results, and every figure below names the run in runs/ that made it.

The block is one level, with no hardened partition inside it, so there is no hierarchy to time flat. The sign-off command's timing of the block is its whole timing.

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
