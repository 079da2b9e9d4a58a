Verification
============

The unit is verified against a bit-exact reference model, by a top-level testbench written from the interface specification, and by the sign-off command's checks of function, logic, timing and layout. A few short scripts of our own cover what the command does not measure.

Reference model
---------------

model/ccp_model.py computes the decision word of a block from its samples, descriptor, tag and the NEIGHBOURS_OFF bit, with the integer arithmetic of the specification. Its unit tests (model/test_model.py, run by ``make model-test``) check the fit rule at every threshold, the Rice code lengths against the standard's loop, the DCT, the quantizer, the cost and its encoding, the candidate lists and complete decision words. Each of those checks has a deliberately wrong expectation beside it that must fail.

model/gen_cases.py writes the bench's cases into tests/cases/ from fixed seeds (tests/cases/README.rst gives the format). The generator asserts the property each case is meant to have, such as all eight candidates distinct in the workload, or a chosen weight other than the fitted one in the sizes case.

Testbench
---------

tb/ccp_tb.sv drives the ports only. It compares every decision word with the model's, in order, with nothing lost or duplicated, and checks the handshake rules, the reset masks and the register protocol in every run. tb/README.rst lists its twelve runs. The three measuring runs fail over the specification's budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - budget
   * - cycles_per_block
     - workload (twelve 32 x 32 blocks back to back)
     - 1,600
   * - latency_4x4
     - latency (isolated 4 x 4 blocks on an idle pipeline)
     - 80
   * - cycles_per_ctu
     - ctu (two 64 x 64 areas in z-order, each with one quadrant of each size: one 32 x 32, four 16 x 16, sixteen 8 x 8 and sixty-four 4 x 4 blocks)
     - 8,230

The latency is counted from the clk edge on which the block's last residual beat transfers to the edge that sets dec_valid.

Reset bench. tests/reset_tb.sv is an extra bench of every level's sign-off configuration, because the locked bench cannot take internal edges. ``+test=register_repeat`` runs ten times the case of a master that has seen rp_ack for a CONTROL write, keeps rp_req at 1 for 20 rclk cycles while it drives its next access on the other lines, and meets rst_n 1 to 3 ns after the acknowledge: SCRATCH must read 0 afterwards and CONTROL 0 or 1. It also times every register access outside the resets (at most 8 rclk cycles from rp_req to rp_ack; the longest is 4, over 84 accesses with a burst of back-to-back ones). ``+test=port_masks`` puts every port at 1, then checks on each edge after rst_n and after rrst_n falls and rises that the ports close on edge 1, that the logic's reset (the unit's reset nets, read inside) starts on edge 3, that no beat transfers after edge 1, and that the ports and the logic open on edge 5. The sign-off command runs the bench in its coverage and mutants checks, whose mutant builds are flat, so there the bench reads the ports alone; ``make reset-bench`` (in CI) runs it on the released sources with RESET_TB_INTERNAL defined, which adds the checks of the logic's reset nets. Both runs fail on the RTL of release 1.4, the first with SCRATCH reading 0x6e3a4d30 and the second with the logic in reset after edge 1.

Sign-off command
----------------

``signoff run signoff/ccp.toml`` runs the bench on the RTL and on both netlists from random and all-ones starts, coverage, mutants, equivalence, crossings, timing in both modes at the slow and fast corners, the layout checks, power, IR drop, DRC and LVS. CI runs the function checks on every landing (``make test``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - what it holds
     - faulty case that it must refuse
   * - scripts/check_layout.py
     - utilization the plan's way, halos, pin sides and layers, macro order and orientation, routing layers, the M7 reservation, the 16 chains
     - tests/cases/layout_macro_flipped.def
   * - scripts/xreset_sim
     - four-state simulation: no control output unknown after a reset of minimum length, with every clock-gate enable off
     - tests/cases/xreset_unreset_ready
   * - scripts/scan_shift
     - a pattern shifted through all 16 chains of the final netlist, with each chain's inversion parity
     - tests/cases/scan_shift_skipped_flop
   * - scripts/layout_figures.tcl
     - SLVT share (20% before the B-stepping, cap 28%), hold-buffer share of standard-cell area (10%), the M7 reservation against routed wires
     - tests/cases/layout_figures_faults
   * - scripts/clock_figures.tcl
     - clock insertion delay and skew at the registers and at the SRAM clock pins, per clock, at the slow and the fast corner, from a revision's hand-off netlist and parasitics (``make clock-figures``); it fails where a register or SRAM clock pin is unreached, or where an SRAM clock pin sits at a depth of the tree that no register of its clock has (an SRAM tree of its own)
     - tests/cases/clock_figures_macro_tree
   * - scripts/reset_paths.tcl
     - rst_n and rrst_n clear only the synchronizers' first two stages, and every path from them, through those clear arcs and through the first gate behind each pin's buffers under the mode's case analysis, ends bounded at a synchronizer stage or a port mask, each mask among them (``make reset-paths``, in each level's own checks)
     - tests/cases/reset_paths_async_clear, the clk synchronizer's last stage cleared from rst_n
   * - scripts/check_lef_reservation.py
     - no M7 obstruction of the hand-off abstract on a reserved M7 track or within the M7 spacing of one (``make lef-check``, in each level's own checks)
     - tests/cases/lef_reserved_faults: M7 covered whole, a wire on a reserved track, one within the spacing, no OBS, a via in OBS
   * - scripts/check_special_nets.py
     - every wire and via of every special net in the B-stepping's final DEF against the A-stepping's (and the C-stepping's against the B-stepping's), net by net in database units, with the connection lists and the definitions of the vias they use. It holds the whole grid with the M1 rails and the M5 and M6 straps, while the sign-off command's [frozen] table compares only M8 and M9
     - tests/cases/special_nets_moved_strap, a cut of the A-stepping grid with one VDD strap on M6 moved by one track pitch

scripts/ir_estimate.tcl is an estimate for the documents, not a check: it gives the static drop of a routed layout with each SRAM at a chosen figure (``make ir-estimates``). It stops without a figure on a missing file, an unparsed line of the power report, an instance that the DEF lacks, or a solver total that differs from the power it was given; a power report with one instance added that the DEF lacks was refused (run r17).

``make checks-on-faults`` runs each script on its faulty case and expects the failure. A script that cannot run (a missing file, an unparsed line, a crash or a time-out) fails.

Scan chains invert, because the kit's scan flip-flop has only an inverted output. The layout flow writes each chain's order and the inverters ahead of each stage into build/pnr/scan_chains.txt, and scripts/scan_shift reads that file.

C-stepping
----------

The C-stepping is checked on its own copy of the sources (``make c-sources``). Its model and generator come from eco/c/model.patch, whose unit tests (``make c-model-test``) add the CCP_OFF lists and complete words, each with a wrong expectation beside it that must fail. Its bench comes from eco/c/tb.patch and is described in tb/README.rst (C-stepping). ``signoff run signoff/ccp_c.toml`` runs every check of the sign-off command on it, with a [frozen] table against the B-stepping. Its synthesized netlist there is build/c/netlist/ccp.v, the A-stepping's synthesized netlist with the patched cones in place of the old ones (run r12), not a fresh synthesis of the patched RTL. The command's equiv check proves the routed layout equal to that netlist, and ``make c-equiv`` proves that netlist equal to the patched RTL with the equivalence tool, with the A-stepping's synthesis stages as hints (EQUIVALENT, 1,171 compare points, run r16). ``make own-checks-c`` runs the own checks above on the C-stepping's layout, with its special nets compared to the B-stepping's and the scan shift through all 16 chains of its netlist. The patched bench fails on the released RTL, first in the registers run (CONTROL written with all ones reads 1 where 3 is expected). The sign-off command's mutant draw on the patched copy put no mutant in the new logic, so four were made by hand in a scratch copy and run through the command's bench (run r13). Each failed it:

.. list-table::
   :header-rows: 1

   * - mutant of the patched RTL
     - runs failed
     - first failure
   * - CCP_OFF left out of the list's NEIGHBOURS_OFF
     - 8 of 12
     - a CCP_OFF decision word of the latency run
   * - Cr's fitted weight not forced to zero
     - 8 of 12
     - a CCP_OFF decision word of the latency run
   * - CONTROL[1] reading NEIGHBOURS_OFF
     - 2 of 12
     - CONTROL written with 0xfffffffe reads 0
   * - CCP_OFF written from wdata[0]
     - 8 of 12
     - a CCP_OFF decision word of the latency run

Speed grade at 1.1 GHz
----------------------

The speed grade is the C-stepping's patched copy, synthesized and laid out anew at a clk period of 0.909 ns. fast/design.json gives clk at 0.909 ns, so the sign-off command's bench, coverage, mutants and gate-level runs of ``signoff run signoff/ccp_fast.toml`` all run at that period; the cycle figures are those of the C-stepping's bench, and their time is a tenth shorter. CI runs the grade's design and bench checks at 0.909 ns (``make fast-bench``). ``make fast-equiv`` proves its synthesized netlist equal to the patched RTL, and ``make own-checks-fast`` runs the floorplan check, the reset and scan-shift simulations, the layout figures with the 28% SLVT cap, the hand-off views and the clock figures on its layout. The sign-off's [frozen] table holds its ports, pins, pin order, outline and M8 and M9 to the released C-stepping's.

D-stepping
----------

The D-stepping is the C-stepping's patched copy with eco/d/rtl.patch, which gives each SRAM wrapper a clock gate enabled by the macro's ce. Its function is exactly the C-stepping's, so its bench is the C-stepping's patched bench, unchanged, and ``make d-bench`` runs the sign-off command's design and bench checks on it in CI (1,556, 75 and 7,474 cycles, as the C-stepping, run r29). The wrapper's assertion that the gate is open at every clk edge with ce high runs in every bench run. ``make d-gate-assertion``, also in CI, runs the workload on the D-stepping's sources and then on a copy whose gate is enabled by writes alone, which must fail on that assertion. ``make d-equiv`` proves the D-stepping's synthesized netlist equal to its RTL with the equivalence tool (EQUIVALENT). ``make own-checks-d`` runs the floorplan check, the reset and scan-shift simulations, the layout figures with the 28% SLVT cap, the hand-off views and the clock figures, which with CLOCK_SRAM_GATES=1 also require each SRAM clock pin to be driven by a gate of its own and report each gate's enable slack (checks-on-faults shows that item failing on an SRAM clocked through a plain buffer). The sign-off's [frozen] table holds its ports, pins, pin order, outline and M8 and M9 to the released C-stepping's. The power plan (run r19) counts each SRAM's accesses on the workload with tests/sram_access_count.sv, bound into the design from outside the RTL and the bench.


E-stepping
----------

The base ``ccp_e0`` is the D-stepping's synthesized netlist laid out anew with spare cells, so its function, bench and proofs are the D-stepping's, and the sign-off command's equiv and rtl checks compare its layout with that netlist and that RTL. ``make own-checks-e0`` adds one figure to the floorplan check, the largest distance from a standard cell to its nearest spare cluster (at most 15 um), and ``make e0-spare-check-faults`` shows it failing on the base with its middle cluster taken out and on the D-stepping's layout, which has no spares. The scan shift covers all 16 chains with the 152 spare flip-flops on them, and the layout figures count the spare hold cells apart from those that hold repair inserted.

The metal revision ``ccp_e1`` has its own copy of the sources (``make e1-sources``): the D-stepping's RTL and the C-stepping's bench and model, each with its patch in eco/e1/. The model counts the syntax bins, and its unit tests (``make e1-model-test``, in CI) cover each scale value's bin count, blocks with CCP_OFF or no luma energy, and a block whose winning weight the bins change, each with a wrong expectation beside it that must fail. Three bench runs are added, each at the end of an existing run because the sign-off command takes twelve runs at most: ``syntax_bins`` after sizes (21 blocks whose winning weight the bins change, and 18 blocks in which each scale value wins on Cb and on Cr), ``zero_luma`` after extremes (blocks with no luma energy among normal ones, also with NEIGHBOURS_OFF and CCP_OFF) and ``ccp_off_rounds`` after latency. The last sends a 32 x 32 block of three rounds 224 times and toggles CCP_OFF at a delay swept in steps of 8 cycles from before its first round to past its decision. Every word must be the word of the old or of the new setting, never the mixed word that a unit taking the live register per round would give, the outcomes must follow the delays in order, and both must occur. ``make e1-bench`` runs the sign-off command's design and bench checks on the copy in CI. The patched bench fails on the D-stepping's RTL, and ``ccp_off_rounds`` fails on a copy that takes the live CCP_OFF for the bins (the mixed word).

The revision's netlist (``make e1-netlist``) is the D-stepping's synthesized netlist with the patch applied at the netlist level, the same patch that the layout places on spares. ``make e1-equiv`` proves it equal to the patched RTL with the equivalence tool, with the synthesis stages of the D-stepping and of the patched RTL as hints (EQUIVALENT in 279 s, run r31), and the sign-off command's equiv check proves the routed revision equal to it. The gate-level runs of the command's gatesim check run the bench on the routed revision. Before any connection is made, scripts/tap_check.py traces every signal that the revision taps and every pin that it moves back through inverters and buffers to the first other driver, in the synthesized netlist and in the base's layout, and requires the same driver and polarity: the layout's repair reuses the synthesized netlist's inverters in new trees and swaps gate inputs, so a name of the synthesized netlist may carry another signal in the layout. A tap marked auto takes the layout's net of that signal nearest its driver with a driver of at least twice unit strength, and a moved pin whose gate had its inputs swapped is moved on the pin that carries the signal. ``make e1-tap-check-faults`` shows the check failing on a table with one lane's first-beat taps swapped in polarity and on a moved pin that names a gate's output. ``make own-checks-e1`` runs it, compares the base's and the revision's layouts layer by layer (only M1 to M4 and V1 to V3 may differ), runs the floorplan check's chain and spare items, the reset and scan-shift simulations, the layout figures, the setup and hold of the changed paths on both layouts (``make e1-paths``) and the clock figures. The sign-off's [frozen] table holds ports, pins, pin order, outline, base layers, clock tree and M5 to M9 with V4 to V9 to the base's routed layout.

Compact derivative
------------------

The derivative ``ccp_compact`` has its own copy of the sources (``make compact-sources``): the E1 patched RTL with the units of compact/rtl/ over it. Its bench and model are the E1 patched copies, unchanged, so every decision word and every cycle figure of the twelve bench runs is checked against the same model as for the E-stepping. ``make compact-bench`` runs the sign-off command's design, bench, coverage and mutant checks on it in CI, because its RTL is new.

Equality with the E-stepping's function rests on four more things, one for each kind of change:

.. list-table::
   :header-rows: 1

   * - units
     - change
     - how it is shown equal to the released unit
   * - row and column transform
     - even half split again, port timing unchanged
     - ``make compact-unit-equiv``: each engine synthesized alone and proved equal to the released engine by the equivalence tool; a planted sign fault must give NOT-EQUIVALENT
   * - lanes
     - levels' bits picked a stage earlier
     - proved equal to the released lane by the equivalence tool (run r28)
   * - sequencer, coefficient select, ingest
     - fields, storage and widths set from the neighbours' order and protocol
     - ``make lockstep``: both RTLs side by side on the locked bench's twelve runs
   * - whole block
     - the above, synthesized
     - ``make compact-equiv``: the synthesized netlist proved equal to the derivative's RTL; the sign-off command's equiv check then proves the routed layout equal to that netlist

The lockstep (compact/lockstep/) is a module with the top's name and ports that the locked bench takes as its dut. It holds both designs, each with its module names prefixed, drives both with the same inputs and passes the derivative's outputs to the bench. At every clk edge it compares the 7 output ports, the 18 outputs of u_sequencer, the 19 of u_select and the 19 of u_ingest, in four states, each data output while its valid is high and each valid at every edge; the ports are compared again at every rclk edge. It records every CONTROL write in both designs, the round of the block that the lanes are scoring when the write is acknowledged, and the next list fixed after it with the CCP_OFF value it took, and fails if the records differ. Every trimmed bound has a row in compact/lockstep/bounds.tsv with the assertion labels that hold it, and the run reports the largest value each reached; the table is refused if an assertion of a trimmed unit has no row. ``make lockstep-faults`` plants eight faults through shims that keep a unit's ports (the select's lambda, the sequencer's slot count, a list fixed a cycle late, the coded flag taken from the live register, a column engine output, the register file's CCP_OFF a cycle late, the ID register, the ingest's tag) and passes only if each fails with its expected first mismatch. Two of them, both moving a list fix by one cycle, pass all twelve runs of the bench alone.

Bound assertions in the derivative's RTL: residual_bases_packed, coefficient_bases_packed and components_done_in_order (sequencer), round_base_aligned (coefficient select), desc_kept, tag_kept and size_taken (ingest). Each was seen to fail once on a planted fault in a private copy before it was kept.

Not covered
-----------

* The sign-off command's rtl check, which compares the synthesized netlist with the RTL, proves every output, clock, reset and macro input, but leaves the next states of the lanes' lambda products to 64 random runs of 20,000 cycles: 1,546 of 46,399 compare points in the A- and B-steppings, 1,549 of 46,402 in the C-stepping (runs r11 and r14), 1,550 of 46,405 in the speed grade (run r17), and 1,547 of 46,416 in the D-stepping (run r20), and 1,545 of 46,520 in the E-stepping's base and 1,538 of 46,558 in its metal revision (runs r22 and r23). Those points are proved another way for each revision. For the A- and B-steppings, ``make equiv`` proves build/syn/ccp.v equal to the RTL with the equivalence tool (CI, every landing), and the command's equiv check proves each routed layout equal to that netlist. For the C-stepping, ``make c-equiv`` proves build/c/netlist/ccp.v equal to the patched RTL, and the command's equiv check proves the layout equal to it. For the speed grade, ``make fast-equiv`` proves build/fast/syn/ccp.v equal to the patched RTL, and for the D-stepping ``make d-equiv`` proves build/d/syn/ccp.v equal to its RTL, and the command's equiv check proves each layout equal to its netlist. For the E-stepping's metal revision, ``make e1-equiv`` proves build/e1/netlist/ccp.v equal to the patched RTL, and the command's equiv check proves the routed revision equal to it. The last four proofs run in ``make signoff``, not in CI.
* Three mutants of the sign-off command's draw survive, within its bars (29 of 30 and 18 of 20 caught). A clock-gate enable stuck on changes only power. An inverted bit of the column engine's compute countdown takes values that its one comparison treats alike, so no output changes. The row engine's residual release one row early, at 16 x 16 and 32 x 32, only lets ready return some cycles sooner when the rings are full, which the interface leaves free.
* In the derivative, the draw left three survivors on the locked bench (29 of 30 and 18 of 20 caught, run r28), and its extra bench (tests/compact_extra_tb.sv, an [[extra_bench]] of signoff/ccp_compact.toml) catches two, giving 30 of 30 and 19 of 20. An inverted bit of the column engine's done slot lost the same-cycle start of a block's round and raised the 4 x 4 latency by one cycle, within the budget, so the extra bench requires the released latency of exactly 67 and 75 cycles. The row engine's residual release one row early at 32 x 32 let ready return ten cycles sooner while the rings were full, which the interface leaves free, so the extra bench holds the released first-beat and last-beat cycles of six back-to-back 32 x 32 blocks. An inverted bit of the column engine's second compute countdown cannot change an output, because the launch's own read and compute conditions already keep that count at 2 or less, and the altered count stays on the same side of its one comparison (at most 4). The extra bench counts for the mutant and coverage checks but not at a release, where the locked bench's 29 of 30 and 18 of 20 stand.
* The bench runs at one clock ratio with a drifting phase; the rclk side is not swept over other ratios.
* The D-stepping's function equals the C-stepping's at the ports by the unchanged bench and its figures alone. No proof compares the two, because their macros' clock pins differ by design. The read-capture registers also differ in cycles after no read, where the D-stepping's keep the last read data and the C-stepping's macro model gives undefined data, and nothing uses those values.
* The SRAM gate's assertion samples ce at the falling edge of clk. That equals the value which the gate latches only because ce comes from registers on clk alone, as it does in this RTL.
* The D-stepping's power, like every power figure here, is taken on the macro's typical-only Liberty and on activity without cell delays, so glitch power is left out.
* Gate-level timing simulation with delays is not run; timing rests on static analysis.
* A reset that falls within one clk period of an edge may close a port on that edge or the next, and a port-enable register may then resolve late, as any register that samples an asynchronous signal. The reset bench places the resets away from the edges, and the order of the masks and the logic rests on the two resampling stages and on the bounded path.
* The E1 metal revision's taps were carried over to the new synthesis by simulating both netlists on random words (scripts/remap_pins.py), and the rate-start rewires of lanes 1 and 2 were written for the gates that synthesis built anew. In the base's layout, repair had split the carries of two adders whose inputs the revision rewires into gates of their own; the pins table names their pins as rewire_copy rows, which the tap check holds to the rewired pin's signal. The tap check does not search the layout for such gates: one that the table leaves out shows only in the sign-off command's equiv and gatesim checks, which found these two in run r29. The netlist passes the E1 bench's extremes, sizes and latency runs at gate level (with the syntax-bin, zero-luma and CCP_OFF-round additions), its registers' next states equal those of a fresh synthesis of the patched RTL on mixed-chance random words, and the sign-off command's rtl, equiv and gatesim checks passed on the revision's layout (run r30). The revision's routing leaves one stub open above M4, which it may not change (four dead-end markers of the router on net40248), and routes lane 0's first-beat flag again whole. Its margins are thin: +2.4 ps of setup into the fit's patched weight bit and a worst slew of 0.0991 ns against 0.1 ns at sign-off, and make e1-paths reads that path at -11.6 ps with the router's extraction (run r30).
* The layout flow's repairs skip nets that case analysis holds constant, such as those behind the test_mode port's buffer. The derivative's transition ECO (flow/eco_slew.tcl) repairs them with that case analysis lifted; the other levels pass the sign-off command's slew check as laid out, and no own check looks at these nets.
* The derivative's ingest rewrite holds for every input by the FIFO's depth, but the equivalence tool could not decide it (INCONCLUSIVE after 1,800 s), so it rests on the bench, the lockstep and its three assertions. Its sign-extension change alone was proved.
* The derivative's coefficient select gates its storage with 28 clock gates. No proof compares it with the released select; the lockstep shows its outputs equal to the released select's in every cycle of the twelve runs.
* The lockstep runs in our simulator only, from unknown start states, at LANES = 3.
* In the C-stepping's bench, random CCP_OFF writes under traffic are few (three or four a run), because each waits for a block with one known expectation to be decided. The writes that land while a block's list is built are tested by the deterministic sweep of the latency run.
* The rule that at most one block, the one at the head of the sequencer when a write lands, may take either setting is checked only as a monotone order of the decisions, since the bench cannot see the head.
* An rrst_n reset that interrupts a CONTROL write with CCP_OFF at 1 is not run; the reset runs interrupt SCRATCH accesses.
* The SRAM clock pins hang on the register tree at the registers' depth, but arrive later than the registers: at the slow corner 18 to 33 ps after the registers' mean arrival of 264 ps and up to 13 ps after the latest register, at the fast corner 10 to 22 ps after the mean (run r10). Each SRAM clock buffer takes the size of the leaf buffer of its capture registers, and the macro's clock pin loads it more: on the path traced at the slow corner (u_coef_cb_pong), 25 fF and 70 ps through the buffer, against 15 fF and 52 ps through the leaf buffer of its capture registers. No limit binds this figure and the sign-off command times every SRAM path with the tree as built, so the tree is left as signed off; clock_figures.tcl reports the offset but does not judge it.
