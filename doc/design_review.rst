Design review
=============

The plan was reviewed against the requirements before design work, and a second time later, by working concrete cases through it. Each row is a case that failed on the plan as it stood, with the fix that the specification now carries and the test or run that covers it. Test names are the bench runs of tb/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 1
     - Buffer halves held one block each. In z-order content (64 4x4 blocks, a 32x32, 64 4x4, a 32x32) the lanes sat idle about 1,970 cycles while each 32x32 block was ingested and transformed, about 10,080 cycles per 64x64 area at LANES = 3 against 8,230.
     - serious
     - The ping and pong macros of a component form one ring, so small blocks queue ahead of a large one, and 16 block slots decouple the stages.
     - run ctu, figure cycles_per_ctu (at most 8,230)
   * - 2
     - All three components of a small block shared one transpose macro, so column reads waited for the last row write; an isolated 4x4 block took 82 to 85 cycles at LANES = 2.
     - serious
     - Components alternate between the transpose macros at every size; four-point passes take four samples per cycle; a LANES value is accepted only with a measured 4x4 latency of 80 or less.
     - run latency, figure latency_4x4 (at most 80)
   * - 3
     - Lanes working in lockstep on one component spent two rounds per component, so a 32x32 block with eight distinct candidates took four rounds at LANES = 3 (about 2,110 cycles).
     - serious
     - Lanes share scan positions: the Y, Cb and Cr pair of a position goes to every lane, and each lane gets its own component and weight per round.
     - run workload with weights of plus or minus 1/4 and 1/2, figure cycles_per_block (at most 1,600)
   * - 4
     - Under a reset of one side of the register crossing, cleared read data or acknowledge was still taken by the other side, and a write could be lost or done twice.
     - serious
     - Held address, data, direction and read data have no reset; only request, acknowledge and state machines do; a new request starts only when the synchronized acknowledge is low; rp_ack is masked by both domains' resets. The interface specification tabulates each phase.
     - runs reset_rclk and reset_reg_phases
   * - 5
     - Units behind clock gates never saw their synchronous reset, because the functional enables were 0 during reset and the gated clock stood still.
     - serious
     - Every clock gate's enable is the functional enable or the domain's reset; the minimum reset length covers it.
     - four-state reset simulation; gate-level runs from random and all-ones starts
   * - 6
     - A transfer completed in the cycle in which reset asserted, because a synchronously reset ready stays high until the next edge.
     - moderate
     - Ready and valid outputs are registers ANDed with a port-enable register on the same clock, cleared on the first edge of the reset; that edge's transfer is the last before the reset and is cleared with it (see also case 14).
     - run reset_clk, with assertions that no handshake completes while rst_n is low
   * - 7
     - Distortion on coefficients changes scale 64 times between 4x4 and 32x32, so one lambda chose weight 0 on a 32x32 block that should have saved 24,000 in cost.
     - moderate
     - Distortion is brought to a common residual scale (Dq = D << 2s) before lambda*R is added; lambda's unit is given.
     - run sizes against the model at all four sizes
   * - 8
     - 20-bit cost fields overflowed: a quantized-to-zero 32x32 block at high QP costs about 2.6 million.
     - moderate
     - Costs are 48 bits inside, saturating, and the word carries a monotonic 20-bit floating value.
     - run extremes against the model
   * - 9
     - Single-stage products of 16 x 15 bits needed 950 to 1,000 ps at SS against 970 ps.
     - serious
     - Every product wider than 8 x 8 takes two stages.
     - placed timing at SS (runs/)
   * - 10
     - 52% of the core less macros is not what the placer sees; halos and gaps took about 2,800 um2, so cells started near 64% and the channels filled.
     - serious
     - Utilization is cell area over the core less macros and halos, measured by the project's layout check; the core is about 27,000 um2 until freeze; channels are about 14 um.
     - layout check in CI; moved-cell count of the B-stepping run
   * - 11
     - A reset on every register added about 11,000 gates and a 1 GHz reset net.
     - moderate
     - Only control state has a reset.
     - cell count at first synthesis (runs/)
   * - 12
     - The A-stepping repaired slew only to 120 ps, leaving nets between 100 and 120 ps to the ECO.
     - moderate
     - The A-stepping flow repairs data-net slew to 100 ps wherever it can.
     - transition figures of both revisions' sign-off runs
   * - 13
     - With ping-pong halves that close on whole blocks, a half holding block A and the first half of block B could not pass to the transforms; a core that waits for A's weight before finishing B then hung the unit.
     - serious
     - Rings replace closing halves: the row engine reads any complete block, whether or not ingest has started the next one in the same macro; its read wins and ingest's write waits.
     - run stall_hold
   * - 14
     - With the port masks cleared asynchronously by rst_n, rp_ack and the stream handshakes fell inside a running master's setup window.
     - serious
     - The masks are port-enable registers on each port's own clock, so outputs change only on clock edges; the minimum reset length covers the extra edge.
     - run reset_clk and reset_reg_phases; timing of the port-enable registers in sign-off
   * - 15
     - A 16-bit lambda in fixed point cannot cover the 12-bit QP range: it was 0 below QP' 24, so the decision ignored rate at low QP.
     - moderate
     - Lambda is a floating field (5-bit exponent, 11-bit mantissa), shifted by its exponent after the product.
     - run extremes (lambda at its ends); run sizes
   * - 16
     - After rst_n alone, a sender that continued its streams left luma and chroma misaligned for good, because neither stream marks a block's first beat.
     - moderate
     - Integration rule: after rst_n both senders restart at the first beat of the interrupted block.
     - run reset_clk, with unequal FIFO levels at the reset

Also noted, not a fault: with every third M7 track reserved, via stacks through M7 must be single-track vias between reserved tracks.

Speed grade at 1.1 GHz
----------------------

The plan for the 1.1 GHz speed grade and its limits were read against the requirements and against the 1.0 GHz part as built. Four cases failed on the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 17
     - Stream budgets scaled with the period (40, 45 and 50% of 0.909 ns) let the constraints pass with 364, 409 and 455 ps, while the core's launching registers and wires still take 400, 450 and 500 ps. A luma path of 400 ps outside, 515 ps inside and 30 ps of uncertainty is 36 ps over the period, and sign-off would pass it.
     - serious
     - The budgets stay at 0.400, 0.450 and 0.500 ns in the speed grade's limits, and fast/func.sdc reads the stream constraints of the 1.0 GHz part unchanged, so 479, 429 and 379 ps remain inside the block.
     - port-budget items of ``signoff run signoff/ccp_fast.toml`` (run r17)
   * - 18
     - Drop-in compatibility rested on the die-area goal alone: a 260.0 x 161.6 um die, or the same die with lu_data in another order, passed, and the pin placer ran on the new netlist. The first routed layout of the speed grade (run r16) had its pins in another order.
     - serious
     - signoff/ccp_fast.toml holds a [frozen] table against the released C-stepping (ports, pins, pin order, outline, M8 and M9), and the floorplan copies every signal pin, with its shape and status, from the released layout in place of running the pin placer.
     - frozen check of the speed grade's sign-off (run r17)
   * - 19
     - The gap was taken from the A-stepping (+39.6 ps at 1.0 GHz, 51 ps short at 0.909 ns). The C-stepping's worst path runs from CCP_OFF into the candidate count (+34.5 ps, 57 ps short), and the SRAM reads, named as limiters, use about 330 of the 909 ps.
     - minor
     - The CCP_OFF path and the transforms' dot products are the first targets, and the SRAM reads are dropped from the list.
     - worst paths of the first placement at 0.909 ns (run r15): the transforms' dot products lead, and the CCP_OFF path is not among the failing endpoints once synthesis runs at the new period
   * - 20
     - Rounded figures fall below the locked bounds: 409 ps against 45% of 0.909 ns, and half of an integer 909 ps period is 454 ps, not 454.5 ps.
     - minor
     - Budgets are kept in ns (case 17), and the mode files take the period as 0.909 ns and compute in real numbers, so that half a period is 454.5 ps.
     - sdc check of the speed grade's sign-off (run r17)

Power recovery: the D-stepping
------------------------------

The D-stepping's plan was read against the requirements and the rest of the plan. A read, a write, an access in the first cycle after reset, a reader-writer collision and scan shift were traced through the gated macro clock, and each gave the C-stepping's result. The power figures were worked again (2.69 mW of clock-pin power a macro, a saving of about 27 mW at the plan's duties against the 17 mW that 94 mW needs). Three cases failed, none of them serious.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 21
     - The duties were worked on 1,492 cycles a block, below the 1,536 cycles of one transform pass that the plan gives, with no source named. At 1,600 cycles the average duty is 27.4% and the saving 27.3 mW, so the estimate errs on the safe side.
     - minor
     - The plan names the measured block period, 1,556 cycles over the workload's blocks of equal candidate lists (run r29). The duties of the power plan were worked on the 1,492 cycles that the workload run printed before its window was mended, and a longer period only lowers them.
     - the power plan counts each macro's accesses on the workload in the bench (run r19): average duty 25.7% over the run, worked on a 1,492-cycle block period; the sustained period is 1,556 cycles (run r29)
   * - 22
     - If the coefficient select read every component in every round, Cr-ping would take 256 reads in a round of Cb candidates while the column pass writes Cr into it. That holds the port for 512 cycles against 64 cycles of overhead, and costs 512 reads a block that no lane uses.
     - minor
     - The select enables a chroma macro only in rounds in which a lane scores that component. The C-stepping's select already does so, and the D-stepping keeps it. Cycle counts are held no worse than the C-stepping's.
     - accesses per macro and round in the power plan (run r19: 2,560 reads of each chroma macro, 256 in each of the 20 rounds that score it); the D-stepping's bench gives 1,556, 75 and 7,474 cycles, as the C-stepping's (run r29)
   * - 23
     - The transpose example "Y to 0, Cb to 1, Cr to 0, whatever the block size", read as fixed for every block, puts Y of block n+1 into transpose 0 while the column pass still reads Cr of block n from it. The row pass then waits, and the block period becomes 4 x 512 = 2,048 cycles.
     - minor
     - The transpose is chosen by the parity of a running component count, as the design already does, and the example covers the first block only.
     - the workload's 1,556 cycles a block (at most 1,600, run r29) and equal access counts of the two transpose macros in the power plan (run r19: 4,608 writes and 9,216 reads each)

Spare cells and a metal-only change: the E-stepping
---------------------------------------------------

The E-stepping's plan was read against the requirements and the rest of the plan. The bin counts of the syntax elements (1, 3, 4, 5 and 5 for v = 0 and abs(v) = 1, 2, 4 and 8), the cluster count (about 69 at a 20 um pitch over 27,650 um2) and the rise of utilization were worked again. Five cases failed; two more (29 and 30) were found by the first metal revision.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 24
     - A CCP_OFF write that lands between two rounds of a 32 x 32 block whose Cb list 0, 1/4, 1/8, 1/2 was built with CCP_OFF at 0: zero is scored in round 1 with its bin and 1/2 in round 2 without its bins, so 1/2 can win where either setting held for the whole block gives zero. The lane sees only a component and a weight and cannot tell the two apart.
     - serious
     - The condition is taken when the list is fixed (list_coded, beside the list) and travels with every round of the block (round_coded, the select's queue and beat_coded) to the lanes, which take their bins with the round settings.
     - the bench run ccp_off_rounds: 224 sends of such a block with CCP_OFF toggled across all its rounds, every word the old or the new one, never the mixed word; it fails on a copy that takes the live register (run r23)
   * - 25
     - Spare flip-flops with their clock pin tied low cannot be used without changing the clock tree, which the metal revision holds, and 60 to 70 flip-flops off the chains break the scan rule. A dont_touch flip-flop also stops the tree builder.
     - serious
     - Each spare flip-flop joins the free clk net before the tree and the chains before the stitch, with D tied low; only the spare gates are dont_touch.
     - scan shift through all 16 chains with the 152 spare flip-flops on the base and the metal revision, and the clock_tree item of the metal revision's frozen check (runs r22 and r23)
   * - 26
     - Rerouting each changed net whole rips its segments on M5 to M7, so those layers differ from the base and the frozen check fails.
     - serious
     - Every net keeps its wiring: a changed net gets branches to gained pins and loses its stubs at dropped pins, all on M1 to M4. The tie nets of the clusters in use are the one exception: their wires cover the spare pins, so they are routed again whole, and they lie on M1 to M3 in the base too. A stub that climbs to M5 is cut only below V4, so the revision keeps that upper piece on a net that has lost its last load.
     - the layer compare of the base and the revision (only M1 to M4 and V1 to V3 differ) and the layers items of the frozen check (run r23)
   * - 27
     - A block with no luma energy and CCP enabled would gain lambda times the bins on every Cb and Cr cost, though nothing is coded for it.
     - minor
     - No bins for a block whose Syy is zero. The fit marks such a block with the unused weight code 12, and the sequencer takes the mark with the list.
     - the bench run zero_luma, among normal blocks and also with NEIGHBOURS_OFF and CCP_OFF; it fails on a copy without the luma term (run r23)
   * - 28
     - Seven levels run as the five-level release ran, with nothing beside the sign-off runs, take about 6 h 31 min, past the six hours in which a release run must land.
     - minor
     - make signoff runs three chains side by side: the builds, the sign-off runs one at a time (16.4 GB at the peak, run r22) as each level is built, and the own checks once all are built. The netlist proofs follow the last sign-off run (row 31), then the drop estimates. Each job's wall time and peak memory go to build/signoff/jobs.log.
     - the wall time of release 1.4's run of make signoff, with its parts: 5 h 22 min 51 s, of which builds 47 min, the sign-off runs 4 h 15 min and the drop estimates 62 min (run r24)
   * - 29
     - The plan's cluster (two buffers, one flip-flop and one AO22, every gate of half strength or less) cannot carry a change of about seventy gates: the first metal revision needed 66 buffers round the lanes and the coefficient select, and without them its nets read up to 246.6 ps against the 100 ps limit.
     - serious
     - Found by the first metal revision, not by the reading. Each cluster holds six buffers, two flip-flops and two AO22 (22 cells, 1.0% of the cell area), and the revision buffers its slow nets from the spares, with AO22 wired as buffers where the buffers run out.
     - the electrical check of the metal revision's sign-off (runs r22 and r23)
   * - 30
     - A base laid out without regard to the change leaves the changed paths with whatever slack its optimizer stopped at: one layout of the same netlist kept +76 ps on the lanes' rate loop, another +17 ps, less than the start mux takes.
     - serious
     - Found by the metal revision. The base's layout holds the paths into the lanes' rate registers and the fit's weight bit 3 to 60 ps inside the functional requirement (eco/e0/layout.sdc, a layout constraint only).
     - the changed paths' setup on the base and the revision (make e1-paths) and the slack check of both sign-offs (runs r22 and r23)
   * - 31
     - A netlist proof with a wall-clock budget, run beside a sign-off run, can run out of its budget where it passes alone, and a time-out is no pass.
     - moderate
     - Found by the release 1.4 run, where the C-stepping's proof ended INCONCLUSIVE at its 600 s budget beside the B-stepping's sign-off run. make signoff runs the four proofs after the last sign-off run, one at a time with nothing beside them, and the C-stepping's proof, whose search took 433 s alone, has a budget of 1200 s, as the metal revision's.
     - make c-equiv run alone in the release's checkout: EQUIVALENT in 433 s (run r24); the changed target has not been run whole
   * - 32
     - The compact derivative's named recoveries take about 16,800 of 97,704 cells, mostly products and adders of about 0.119 um2 placed against 0.151 um2 for all cells, so about 14,770 um2 of routed cells would be left against a goal of 14,000, and the die would come to 37,700 to 38,800 um2 against 37,500. The die goal also had no margin of its own.
     - serious
     - The goals are set from the corrected estimates: cell_area_um2 at most 14,800 and die_area_um2 at most 39,000 (38,740 um2 at 52% and 3:2, 0.7% left for rounding). The area table by unit is measured before the RTL changes and again after them.
     - the area table by unit in the specification (runs r25 and r28), and cell_area_um2 and die_area_um2 at the derivative's sign-off (run r28)
   * - 33
     - Pairing one odd output (16 products) with one even output (8 products) a cycle cuts an engine's array from 32 to 24 general products, 22% of the partial-product bits rather than a third. Dropping the column engine's double buffer holds the 16 odd-part values live into the 16th cycle and delays the next column's reads by 4 to 8 cycles, and each added cycle a column costs 96 cycles a block against 108 cycles of room below 1,600.
     - serious
     - The engines are designed from a cycle schedule of the products and of the column buffer's lifetimes, which is in the specification. It keeps the double buffer, because three columns are live near the end of every sweep.
     - the schedule in the specification; bench_cycles_per_block 1,556, the E-stepping's, on the derivative's sources (run r29)
   * - 34
     - A trimmed unit whose bounds come from its neighbours' protocol, such as the sequencer's slot table, cannot be proved equal at free ports: an equivalence check drives them freely, for example holds a round-done low a cycle longer than any lane does, and reports a counterexample for a correct rewrite.
     - serious
     - Units whose cycle timing is unchanged and whose rewrite holds for every input are proved by the equivalence tool: the lanes are, but the transform engines' proofs stay undecided (tb/pending), so a random comparison of each engine with the released one at its ports stands beside them. The sequencer, the coefficient select and the ingest are compared with the released units on the top-level bench's port traces, output by output, in a lockstep of both RTLs, with every trimmed bound an assertion in the RTL and its largest value reported. Each comparison is seen to fail on a planted fault.
     - make lockstep (12 runs, 63 outputs compared, every trimmed bound reached), make lockstep-faults (eight planted faults, each failing with its expected first mismatch), make compact-lane-equiv (EQUIVALENT) and make engine-compare (no mismatch in 160,000,000 cycles, a planted fault failing), run r28
   * - 35
     - A sequencer that fixes a block's candidate list three cycles later than the E-stepping's gives a CCP_OFF write at T + 1 the full list in one design and the CCP_OFF list in the other. The locked bench times its CCP_OFF writes in cycles, so once the rounds move its writes stop landing in each round, and the cover of row 24 is lost without a failure.
     - serious
     - The sequencer keeps the E-stepping's round schedule and the cycle at which each list is fixed. The lockstep records where every CCP_OFF write lands in both designs and which list takes it, and fails if they differ.
     - make lockstep: 334 CONTROL writes landing alike in both designs, 73 in round 0, 37 in round 1, 36 in round 2 and 188 between rounds; two planted faults that move a list fix by one cycle pass the bench alone and fail the lockstep (run r28)
   * - 36
     - The plan took the E-stepping base's ratio of routed to placed cell area, 1.164, for the derivative. The first layout of the derivative's netlist routed 1.214 times its placed area (taps in both), 15,635 um2 as sign-off counts it against the goal of 14,800, because the placer's own repair, run while the cells are still bunched, added 2,226 um2 of buffers and sizes (17.7%).
     - serious
     - Found by the derivative's first layout, not by the reading. The derivative's placer leaves buffering and sizing to repair_design on the spread placement and to the tree stage's repair (place_keep_resize 0).
     - the same netlist routed at 14,378 um2 with +17.7 ps of setup by our estimate (runs r26 and r27), and cell_area_um2 at the derivative's sign-off (run r28)
   * - 37
     - A master that has seen rp_ack and keeps rp_req at 1 while it drives its next access meets rst_n. The register port returns to idle and starts the held request again about four rclk edges later, loading the address and data that the master drives by then: SCRATCH is written with a value that was never requested, or CONTROL with a value never written.
     - serious
     - Found after release 1.4. The port keeps a flag without reset, set at a start and cleared on any rclk edge that sees rp_req at 0, and a start while it is set repeats the captured access instead of loading the lines.
     - tests/reset_tb.sv, +test=register_repeat, in every level's sign-off (run r29); it fails on the RTL of release 1.4
   * - 38
     - The hand-off abstract was written with every occupied layer covered whole, so M7 over the block was one obstruction and the core's router could not use the reserved M7 tracks for the reference-pixel bus.
     - serious
     - Found after release 1.4. The views script leaves the reservation blockages out and writes M7 as drawn, the other layers covered (integration notes, Hand-off views).
     - make lef-check in every level's own checks, and make lef-check-faults (run r29)
   * - 39
     - rst_n cleared the synchronizer's second stage at once, and its output reset the port masks and the logic behind them on the same edge through a path that no constraint timed. A reset falling within that net's spread of arrivals could leave a mask open one edge after the FIFO behind it was cleared, or drive a mask metastable.
     - serious
     - Found after release 1.4. The masks take the second stage on the first or second edge after the reset falls, and the logic takes the reset from two more stages, two edges later (specification, Resets and clock gates). The constraints have timing follow the synchronizers' clear arcs and bound the path to the masks to one clk period; the test-mode bypass is a kept gate, so that synthesis cannot open a path from the reset pins into the logic.
     - the crossings and slack checks of every level's sign-off, make reset-paths in every level's own checks and on its faulty case, and tests/reset_tb.sv, +test=port_masks (run r29)
   * - 40
     - Eight levels in two chains of sign-off runs were planned from the jobs log's 13 to 20 GB a run, but that is the peak of a run's largest process: a run starts many timing and simulation processes of its own, and two runs at once with a build beside them took more than the machine's 47 GB.
     - serious
     - Found when the kernel stopped sign-off runs during run r29. make signoff runs the sign-off runs one at a time again, and the jobs log says that its memory is the largest process's.
     - the machine's memory in use every 10 s during run r29: 38,753 MiB at the peak with one sign-off run, a build, an own check and a proof beside it
   * - 41
     - The placement's port buffers put the gates left on an input port's net behind a buffer of their own after repair_design. On test_mode, which case analysis holds constant in both modes, no later repair sees that net: on the derivative it carried nine gates spread over the die and read 0.193 ns at sign-off against 0.1 ns.
     - serious
     - Found by the derivative's sign-off in run r29. A transition ECO on the derivative's routed database (flow/eco_slew.tcl) repairs with the case analysis on test_mode lifted and adds or resizes cells alone. The flow's own repairs still skip such nets; the other levels' layouts pass sign-off's slew check with them.
     - the derivative's sign-off on the ECO's layout (run r30)
   * - 42
     - A metal revision rewires the pins that its table names in the synthesized netlist. On the E-stepping's new base the layout's repair had rebuilt the carries of two adders whose inputs the revision rewires as gates of their own, which kept the old signals, so lane 0's and lane 2's rates differed from the revision's netlist.
     - serious
     - Found by the sign-off command's equiv check in run r29. The pins table names such layout pins as rewire_copy rows, which the tap check holds to the synthesized pin's signal. The tap check does not search the layout for copies that the table leaves out; the sign-off command's equiv and gatesim checks find them.
     - the E-stepping metal revision's sign-off, equiv and gatesim (run r30)
   * - 43
     - The C-stepping's frozen check lists by name the gates that its ECO removes, and those names are the base synthesis's. A synthesis of changed sources renames them, and the list then excepts gates that the ECO keeps and leaves the removed ones unlisted.
     - minor
     - Found by the C-stepping's sign-off in run r30. scripts/frozen_except.py writes the list from the ECO's record (make c-frozen-except), and the C-stepping's own checks fail where the two differ.
     - scripts/frozen_except.py in make own-checks-c, seen to fail on the list of release 1.4 (run r30)
