CCP decision unit: specification
================================

The unit chooses, for every 4:4:4 chroma transform block, the cross-component prediction (CCP) weight that the encoder core codes in HEVC Range Extensions. It takes the luma residual and the two chroma residuals of a block, fits a least-squares weight, transforms the three components once with the standard's integer DCT, and scores up to four candidate weights per chroma component in the coefficient domain. The cheapest candidate of Cb and of Cr, by D + lambda*R, goes back to the core as one 64-bit decision word.

The block is one flat partition named ``ccp`` in ASAP7 at 1.0 GHz, with 14 single-port SRAM macros of 256 words by 64 bits. What is seen at the ports and registers is given in the interface specification (doc/interface.rst). This document gives the function exactly enough for a bit-exact reference model, and the plan of the implementation.

Function
--------

All arithmetic is on two's-complement integers. ``>>`` on a signed value is an arithmetic shift (rounding toward minus infinity), and ``clip16(x)`` limits x to [-32768, 32767].

Blocks
~~~~~~

A block is a square of N x N samples of each component, N = 4 << s for the size code s = 0 to 3. Samples arrive two per beat in raster order: beat j carries row j / (N/2) and columns 2(j mod N/2) and 2(j mod N/2) + 1. A block has N*N/2 beats per stream. Residual samples are 13-bit signed values; the standard's range at 12 bits is -4095 to 4095, and the unit accepts the full 13-bit range.

Least-squares fit
~~~~~~~~~~~~~~~~~

For each chroma component C (Cb and Cr) the fit accumulates over the block

* ``Syy = sum(y*y)`` and ``Syc = sum(y*c)``, with y the luma and c the chroma residual at the same position.

With ``a = |Syc|`` the fitted weight w is chosen by the first rule that holds:

=====================  ==============
rule                   weight
=====================  ==============
Syy = 0                0
16a < Syy              0
16a < 3 Syy            1/8
8a < 3 Syy             1/4
4a < 3 Syy             1/2
otherwise              1
=====================  ==============

The weight takes the sign of Syc (negative Syc gives a negative weight). The thresholds 1/16, 3/16, 3/8 and 3/4 lie half way between neighbouring weights, so the rule rounds Syc/Syy to the nearest of the nine weights, and a ratio exactly on a threshold goes to the larger magnitude. No division is needed. Syy needs 35 bits and Syc 36 bits including sign for a 32 x 32 block of full-scale samples.

The nine weights are indexed 0 to 8 in the order -1, -1/2, -1/4, -1/8, 0, 1/8, 1/4, 1/2, 1. Weight index i stands for the scale value ``v`` (ResScaleVal) with ``w = v/8``: v = -8, -4, -2, -1, 0, 1, 2, 4, 8. The codes in the decision word are the standard's syntax elements: ``log2_res_scale_abs_plus1`` is 0 for v = 0 and log2|v| + 1 otherwise, and ``res_scale_sign_flag`` is 1 for negative v.

Forward transform
~~~~~~~~~~~~~~~~~

Each component is transformed with the standard's N-point integer DCT matrix M_N (the 32 x 32 matrix of the HEVC specification, with ``M_N[k][n] = M_32[k*32/N][n]``), rows first. With bit depth 12 the first stage shift is ``shift1 = log2(N) + 3`` and the second ``shift2 = log2(N) + 6``:

* rows: ``T[r][k] = clip16((sum_n M_N[k][n] * x[r][n] + (1 << (shift1-1))) >> shift1)``
* columns: ``X[v][k] = clip16((sum_r M_N[v][r] * T[r][k] + (1 << (shift2-1))) >> shift2)``

Here k is the horizontal and v the vertical frequency. The engines use the even-odd (partial butterfly) decomposition ``E[n] = x[n] + x[N-1-n]``, ``O[n] = x[n] - x[N-1-n]`` for n < N/2, which gives the same integers. We write ``X(x, y)`` for the coefficient at horizontal frequency x and vertical frequency y.

Candidates
~~~~~~~~~~

For a chroma component with fitted weight index f the candidate list is zero, the fitted weight, its lower neighbour and its upper neighbour in index order, where they exist, with repeats removed and the first occurrence kept: ``[4, f, f-1, f+1]``. A fitted weight of zero gives [0, -1/8, 1/8], a fitted 1/8 gives [0, 1/8, 1/4], a fitted -1/8 gives [0, -1/8, -1/4], a fitted 1 gives [0, 1, 1/2] and a fitted -1 gives [0, -1, -1/2]. The other four weights (plus or minus 1/4 and 1/2) give four candidates. When the register bit CONTROL.NEIGHBOURS_OFF is set, the list is only ``[4, f]`` with repeats removed. In the C-stepping, the bit CONTROL.CCP_OFF makes the list ``[4]`` alone, whatever f and NEIGHBOURS_OFF are, so the block is scored for weight zero only and its decision gives weight code 0 and the cost of weight zero for each component. The sequencer builds this list as that of a fitted weight of zero with the neighbours off. The block's list is the Cb list followed by the Cr list, so it holds two to eight candidates, and a candidate's position in it is its candidate index.

Scoring a candidate
~~~~~~~~~~~~~~~~~~~

A candidate (component C, scale value v, the component's QP', the block's lambda) is scored on every coefficient position of the block. Let ``qp`` be the component's QP' (0 to 75; a larger descriptor value is taken as 75), ``per = qp / 6`` and ``rem = qp mod 6``, with the standard's scales ``Q = {26214, 23302, 20560, 18396, 16384, 14564}`` and ``I = {40, 45, 51, 57, 64, 72}``. At each position, with the luma coefficient ``Y`` and the chroma coefficient ``C`` of the same position:

* difference: ``d = C - ((v * Y) >> 3)`` (18-bit signed), and ``a = |d|``
* quantization shift: ``qbits = 15 + per - s`` (the standard's 14 + per plus a transform shift of 3 - log2(N) at 12 bits), 12 to 27
* dead-zone quantization: ``level = min(32767, (a * Q[rem] + (171 << (qbits - 9))) >> qbits)``; the offset is 171/512 of a step
* reconstruction: ``recon = min(32767, (((level * I[rem]) << (per + 4)) + (1 << (s + 8))) >> (s + 9))``, the standard's scaling with a flat matrix (m = 16) and ``bdShift = s + 9``
* distortion: ``dist = (a - recon)^2``

The rate is an estimate in bits that follows the standard's binarization, with every bin counted as one bit, contexts ignored, and no limit on the number of greater-than-one flags. The coefficients of each 4 x 4 sub-block are visited in reverse diagonal scan order (below). With the Rice parameter k, which is 0 at the first coefficient of every sub-block, a coefficient of level L costs

======================  ===========================================
level                   bits
======================  ===========================================
0                       1 (significance flag)
1                       3 (significance, greater-than-one, sign)
2                       4 (also greater-than-two)
3 or more               4 + rice(L - 3, k)
======================  ===========================================

where ``rice(r, k) = (r >> k) + 1 + k`` when ``r < (3 << k)``, and otherwise ``4 + 2*Lx - k`` with ``Lx = floor(log2(r - (3 << k) + (1 << k)))``. This is the length of the standard's coeff_abs_level_remaining code with its escape to an Exp-Golomb suffix. After each coefficient of level L, ``k = min(k + 1, 4)`` if ``L > (3 << k)``.

A sub-block whose 16 levels are all zero costs 1 bit (its coded_sub_block_flag). Any other sub-block costs 1 bit plus the bits of its 16 coefficients. R is the sum over the block's sub-blocks, and D the sum of dist over all positions.

From the E1 revision on, R also counts the bins of the candidate's own syntax elements, which the encoder codes with the chroma block. log2_res_scale_abs_plus1 is a truncated unary code with a largest value of 4, and res_scale_sign_flag follows it when it is not 0, so a candidate of scale value v adds 1 bin for v = 0, 3 for abs(v) = 1, 4 for abs(v) = 2 and 5 for abs(v) = 4 or 8. The syntax is coded only when cross-component prediction is enabled and the luma block has coded coefficients, so nothing is added to any candidate of a block whose list was fixed with CCP_OFF at 1, or whose Syy is zero. The condition belongs to the block as its list was fixed, not to the live register: it is taken with the list and travels with every round of the block, so that a CCP_OFF write between two rounds cannot give one round the bins and the next none. For example, a 32 x 32 block whose Cb list is 0, 1/4, 1/8 and 1/2 is scored with 1, 4, 3 and 5 added bins. A block with no luma energy scores every candidate alike (the weighted luma is zero), so its weight zero wins as before.

Cost
~~~~

The distortion is measured on coefficients, whose energy gain over the residual is ``2^(2(3 - log2 N))`` at 12 bits (4 at 4 x 4, 1/16 at 32 x 32). It is brought to a common scale before the rate is added:

* ``Dq = D << (2s)``, in units of a quarter of a squared residual step
* ``lambdaR = ((R * m) << e) >> 8``, computed exactly before it saturates, with the lambda field's exponent e and mantissa m (interface specification, Descriptor)
* ``J = Dq + lambdaR``

So lambda in squared residual steps per bit is ``m * 2^(e - 10)``. Each of Dq, lambdaR and J saturates at 2^48 - 1. For each chroma component the candidate with the lowest J wins, and of equal costs the one with the lower candidate index.

Cost encoding
~~~~~~~~~~~~~

The decision word carries each winning cost as a 20-bit floating value {exponent[4:0], mantissa[14:0]}. A cost below 2^15 has exponent 0 and is its own mantissa. Otherwise the exponent is ``bitlength(J) - 15`` and the mantissa ``J >> exponent``, truncated. A cost whose exponent would exceed 31 is encoded as all ones. The encoding is monotonic, so the core compares the 20-bit fields as unsigned integers.

Scan order
~~~~~~~~~~

The diagonal scan of a 4 x 4 array visits anti-diagonals in order of x + y, each from its largest y to its smallest. For positions (x, y) its order is (0,0) (0,1) (1,0) (0,2) (1,1) (2,0) (0,3) (1,2) (2,1) (3,0) (1,3) (2,2) (3,1) (2,3) (3,2) (3,3). Sub-blocks of a block follow the same rule on the (N/4) x (N/4) grid of sub-blocks. The unit visits sub-blocks and, inside each, coefficients in the reverse of these orders, two coefficients per cycle: scan positions 15 and 14 first, then 13 and 12, down to 1 and 0.

Block pipeline
--------------

A block passes three stages: ingest, the two transform passes, and scoring. Each stage has its own pair of buffers of 512 words per component, and the blocks in flight are held in a table of 16 block slots.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
     - work per 32 x 32 block
   * - ingest and fit
     - input FIFOs
     - residual buffers, fit sums
     - 512 beats
   * - row transform
     - residual buffers
     - transpose macros
     - 1,536 cycles (3 x 1,024 samples, 2 per cycle)
   * - column transform
     - transpose macros
     - coefficient buffers
     - 1,536 cycles
   * - scoring (select, lanes, decide)
     - coefficient buffers
     - output FIFO
     - one round of 512 cycles per LANES candidates

Buffers. The ping and pong macros of a component form one ring of 512 words, addressed with a 9-bit word address whose top bit selects the macro (0: ping, north; 1: pong, south). Blocks lie in the ring one after another, each in N*N/4 words, and wrap at its end. A 32 x 32 block fills one macro, so at that size the ring works as a plain ping-pong buffer. Smaller blocks queue ahead of a large one, and a finished block is always readable, whether or not the writer has started the next one. The writer may write a word only while the ring holds fewer than 512 unreleased words. The three components of a block share the same word addresses in their three rings.

Macro conflicts. Every macro is single-port. Where the writer and the reader of a ring want the same macro in one cycle, the row transform's read wins over ingest's write, and the column transform's write wins over the coefficient select's read. The loser waits a cycle. Ingest then backs up into its input FIFOs, and ready falls when they fill.

Transposes. The row engine writes each component's first-stage result into a transpose macro, and the column engine reads it from there. Consecutive components alternate between transpose 0 and transpose 1 (for the first block: Y to 0, Cb to 1, Cr to 0), whatever the block size, so the row pass of one component and the column pass of the previous one run at the same time. A transpose macro passes to the column engine when the row engine has written the component's last word, and back when the column engine has read its last word.

Block slots. Ingest takes a free slot at a block's first beat and writes the descriptor and tag into it. The fit adds the two fitted weights, and the column engine the block's coefficient address. Scoring frees the slot when the block's last round has been read from the coefficient buffers. A new block starts only while fewer than 16 blocks are in flight, which also bounds every queue between the stages.

Candidate rounds. Lanes share scan positions, not components. In each round every lane sees the same luma, Cb and Cr coefficient pair, and the sequencer gives each lane its own candidate: round r of a block scores candidates r*LANES to r*LANES + LANES - 1. A round needs the luma and the components of its candidates; the first round of a block, which holds only Cb candidates whenever there are at least LANES of them, starts as soon as Y and Cb are transformed, while the column engine is still on Cr. Rounds and blocks follow one another without a gap: the sequencer hands the next round's candidates to the lanes with its first coefficient pair. A block starts scoring only if the output FIFO has a place reserved for its decision, so a stalled dec_ready never blocks the lanes in mid-round.

Throughput. At 32 x 32 each transform pass takes 1,536 cycles per block, and the candidates take ceil(n/LANES) rounds of 512 cycles, with n at most 8. The block period is therefore about 1,600 cycles at LANES = 3 and 4 (transform-bound, with about 64 cycles for component switches and pipeline fill), and 2,048 or more at LANES = 2.

Latency. For an isolated 4 x 4 block the budget from the last accepted residual beat to dec_valid is 80 cycles. Four-point rows and columns run at four samples per cycle (one 64-bit word per row), so a component's row or column pass takes four cycles plus the engine depth. The lanes start on Cb as soon as Y and Cb are done, under the Cr transform.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - function
   * - ingest (u_ingest)
     - input FIFOs of four beats, join of luma and chroma beats, packing of two beats into one word per component, residual ring writes, slot allocation
   * - fit (u_fit)
     - the three sums per block in two-stage products, and the weight rule at the block's end
   * - row transform (u_row)
     - first pass, reads the residual rings, writes the transposes, releases residual words
   * - column transform (u_col)
     - second pass, reads the transposes, writes the coefficient rings, reports each finished component
   * - coefficient select (u_select)
     - reads the Y, Cb and Cr words of one sub-block column per cycle into a double buffer and broadcasts one scan pair (96 bits) per cycle with the round's lane assignments
   * - lanes (u_lane_0 to u_lane_LANES-1)
     - one candidate per round: difference, quantization, reconstruction, distortion, rate with the Rice loop, cost
   * - decide (u_decide)
     - per component the lowest cost, the decision word, the two-entry output FIFO
   * - sequencer (u_sequencer)
     - block slots, in-flight count, candidate lists and round schedule, output reservations
   * - registers (u_registers, u_register_port)
     - register file in the clk domain and the register port in the rclk domain, joined by a four-phase handshake

Word formats. A residual word holds four adjacent samples of one row, sign-extended to 16 bits, the leftmost in bits 15:0. A block's word for row r and columns 4m to 4m+3 lies at its base address plus r*(N/4) + m. A transpose word holds T[r][4m] to T[r][4m+3] at address r*(N/4) + m. A coefficient word holds the four coefficients X(x, 4b) to X(x, 4b+3) of one column of sub-block row b, at the block's coefficient base plus x*(N/4) + b, so a sub-block is four words.

Sizing parameter. LANES (2 to 4, planned 3) sets the number of lanes. After the first synthesis it is set to the value whose cell count lies nearest 50,000, among those whose measured 4 x 4 latency is 80 cycles or less. LANES 2 takes up to 83 cycles for a 4 x 4 block of four rounds, over the budget.

Resets and clock gates
----------------------

Each clock domain has its own reset, asserted asynchronously at the first two stages of a four-stage reset synchronizer and released through them. Control state (valid flags, pointers, counters, state machines, handshakes) takes a synchronous reset from the fourth stage, because ASAP7's scan flip-flops have no reset pin. Datapath, capture and FIFO storage registers have no reset.

Port masks. lu_ready, ch_ready and dec_valid are each a register ANDed with a port-enable register on clk, and rp_ack is ANDed with a port-enable register on rclk. A port-enable register takes the second stage of its domain's synchronizer (for rp_ack: of the rclk reset or of rst_n synchronized into rclk), so it closes its port on the first or second clock edge after the reset falls, and port outputs change only on their own clock. The second stage falls at any time, so the third and fourth stages resample it before the control state sees it: the logic behind the ports takes the reset two edges after the masks close, and no transfer is accepted or offered while it is in reset. On release the fourth stage opens the masks and the logic on the same edge, the fifth after the reset rises. The path from a reset pin through the second stage's clear to the masks is bounded to one clk period in the constraints, which have timing follow the synchronizers' clear arcs; every other path of the reset is timed in its clock's domain. The test-mode bypass of each synchronizer is a kept gate of test_mode and the reset pin alone, so that no path leads from a reset pin past it with test_mode at 0.

Minimum reset length. rst_n must stay low for at least 20 ns and four rclk cycles, and rrst_n for at least 20 ns, with both clocks running. That covers the four synchronizer stages on either clock, the enable latch of every clock gate (its enable is the unit's functional enable or the domain's reset, so a gated unit sees the reset), and the synchronizer of rst_n into rclk. When test_mode is 1, the reset synchronizers pass the reset pin straight through, so scan tests control every reset.

Clock gates. One gate each for every lane, the row engine, the column engine, the fit and the coefficient select. Each is the kit's ICG cell behind the wrapper ccp_clock_gate, whose test enable is scan_en. Only datapath registers sit behind a gate. The control that computes a gate's enable runs on the free clock.

SRAM clock gates (D-stepping). From the D-stepping on, each ccp_sram wrapper also has a ccp_clock_gate between clk and the macro's clock pin, enabled by the macro's ce, so the macro sees a clock edge only in a cycle with a read or a write. The macro's Liberty charges 1.345 pJ on every clock edge whatever ce_in is, and nearly all of an SRAM's power is that charge, so the gate saves it in the cycles without an access. A gated edge changes nothing that the design uses: the macro does nothing on an edge with ce_in low but leave its read data undefined, and read data is used only in the cycle after a read. ce comes from registers on clk alone, and the wrapper asserts that the macro's clock is high at the falling edge after every rising edge with ce high. The read-capture register stays on the free clock. In scan shift scan_en opens the gate, so the macros see the shift clock.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - rclk
     - test_mode
     - scan_en
   * - func
     - 1.0 ns
     - 5.0 ns, asynchronous
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - timed input

The design is full scan. Every flip-flop except the synchronizers' first stages and the reset synchronizers is on one of 16 chains from scan_in[i] to scan_out[i]. A chain holds one clock domain, and no chain ends on a synchronizer. Each scan output is gated with scan_en, so it is 0 in functional mode, where the last flip-flop of a chain holds datapath state without a reset. ASAP7's scan flip-flop has only an inverted output, so a chain may invert: the shift test in doc/verification.rst accounts for each chain's parity.

Floorplan
---------

The outline is a rectangle of about 3:2, long side east-west. Utilization is standard-cell area at placement (scan flip-flops in, before the clock tree and repair) over the placeable area, which is the core less the macro footprints and their keep-out halos.

Sizes. With about 50,000 cells of about 0.15 um2 each (7,500 um2) at 52%, the placeable area is about 14,400 um2. The 14 macros of 16.72 x 42 um take 9,830 um2, and their halos and gaps about 2,800 um2, so the core is about 27,000 um2, or 201 x 134 um, and the macros take about 36% of it. The outline is fixed at RTL freeze from the measured cell area.

At freeze the design has 92,995 cells at synthesis, and 14,380 um2 of cells once the scan flip-flops and taps are in. At 52% that needs 27,650 um2 of placeable area, and with the 12,590 um2 of macros and 2 um halos the core becomes 4,554 sites by 606 rows, 245.9 x 163.6 um, with the macro rows and 14 um channels as planned. The gaps behind each macro pair and at the east end of the rows grow to about 21.7 um. The macros then take 24% of the core.

Macros stand in two rows of seven, flush with the north and south core edges: ping north, pong south, so that every stage's logic in the band between them sees both halves of its ring at the same distance. From west to east come the residual macros (Y, Cb, Cr), the transpose macro and the coefficient macros (Y, Cb, Cr), following the data. All signal pins of a macro are on one 42 um side on M4, so macros stand in facing pairs (R0 and MY in the north row, MX and R180 in the south row) around channels of about 14 um, which hold the registers that capture read data and drive address and write data, with room for about five hold buffers for each macro input and for the B-stepping's extra buffers. Ingest and the fit take the west end of the band, the transforms its middle, the coefficient select, lanes and decide its east end. Stream pins are on the west edge and decision pins on the east edge, on M4 and M6. Register port, scan, clock and reset pins are on the north edge, on M5, with clk near the middle.

Signals route on M1 to M7. Every third M7 track is blocked over the whole block and left for the core's reference-pixel bus, so via stacks through M7 use single-track vias between reserved tracks. The power grid is M1 and M2 rails, M5 straps (which also reach the macros' M4 supply pins), M6 straps, and M8 and M9 straps. M9 carries the block's supply pins. Static IR drop stays within 3% per rail.

The power analysis and the drop analysis take the same figure for each SRAM. It is the macro's power on the workload by its typical-only Liberty, about 2.85 mW at 1.0 GHz, plus the figure that the specification gives for the drop analysis, 2.0 mW (2.2 mW at 1.1 GHz), which the sign-off command adds to each instance. That is about 4.85 mW an SRAM and 67.8 mW for the 14 of the 111 mW of the 1.0 GHz part (run r14), so the SRAMs are counted twice over rather than at either figure alone. The drop of 0.82% is taken with them so. As an estimate, scripts/ir_estimate.tcl gives the static drop of the C-stepping's layout with each SRAM at that figure (0.77% on VDD and 0.82% on VSS, as the sign-off), at the Liberty figure alone (0.68% and 0.77%) and at the specification's 2.0 mW alone (0.65% and 0.74%). For the speed grade, whose SRAMs read about 3.11 mW each on its workload at 1.1 GHz, the same three figures give 0.94% and 0.98%, 0.89% and 0.94%, and 0.87% and 0.92% (VDD and VSS) (run r17). The D-stepping's SRAMs read 0.84 mW each on average on the same workload, because each is clocked only in cycles with an access, and the same three figures give 0.70% and 0.71%, 0.64% and 0.65%, and 0.65% and 0.69% (run r20).

Timing plan
-----------

The Rice loop is the one-cycle feedback. Its inputs are registered levels already compared with the five thresholds 3 << k (k = 0 to 4) one stage earlier, so the loop carries only the Rice parameter through two 5:1 selects per cycle. SRAM read data, buffer select, the weight combine and the quantizer multiply each get their own stage. Lanes register the broadcast coefficients at their inputs. Every product wider than 8 x 8 takes two stages. SRAM read data is captured in a register next to the macro before any logic.

Synthesis maps to LVT. Timing repair may use SLVT, and the SLVT share is measured after every stage and kept under 20% before the B-stepping, under the cap of 28%. The SRAM clock pins hang on the register tree, at the registers' depth, but are not balanced with the registers. Each hangs on a buffer of its own beside the leaf buffer of its capture registers, on the same parent net, never on a tree of its own, and scripts/clock_figures.tcl checks that depth. Because of the wire and load behind that extra buffer, the SRAM clock pins arrive 18 to 33 ps after the registers' mean at the slow corner (10 to 22 ps at the fast corner, run r10). No limit holds these arrivals. What matters is the timing of every path into and out of the macros, and the sign-off command times those paths with the propagated clock at each SRAM pin, extracted parasitics and OCV, so the later arrival is already in their setup and hold slack. Writes into the macros gain the offset for setup and lose it for hold, and reads out of them the reverse. Hold repair uses RVT buffers and the kit's delay cells, and hold buffers stay under 10% of standard-cell area. The A-stepping repairs data-net slew to 100 ps wherever it can, and placement keeps local density low enough for buffers to go in next to hold endpoints, the macro channels above all.

In the D-stepping the SRAM's clock gate takes the place of its clock buffer, beside the macro's clock pin on the parent net of the capture registers' leaf buffer. Its enable path runs from the engines' request registers through the ring arbitration to ce, as the macro's ce_in path does, and must be set up at the gate, whose clock arrives one cell earlier than the macro's. With the gates in place the SRAM clock pins arrive 23 to 37 ps after the registers' mean at the slow corner (run r20).

The macro has only a typical timing view, so every figure that rests on it is an estimate and carries a 10% derate.

The 1.1 GHz speed grade runs the same RTL as the C-stepping at a clk period of 0.909 ns, on the same die, pins, macro placement and power grid. Synthesis runs at the new period, and the layout is made anew with the same scripts. The stream budgets stay at 400, 450 and 500 ps, because the core's launching registers and wires do not get faster with our clock, so the block keeps 479, 429 and 379 ps inside for a port register and its buffer. Crossings and asynchronous inputs are bounded to one clk period (0.909 ns), rclk and scan shift keep their periods, and each SRAM is taken at 2.2 mW beside its workload power for the drop analysis. The cycle figures do not change, so the time per block drops by a tenth.

The D-stepping has the C-stepping's function and limits at 1.0 GHz, with one goal more: power on the sustained 32x32 workload of at most 94 mW, counted as the C-stepping's 111 mW is counted. It is the C-stepping's RTL with the SRAM clock gates, synthesized and laid out anew with the same scripts on the same die, pins, pin order, macro placement and power grid. The tree and routing stages hold clock nets to 80 ps by our estimate, because our extraction read a long clock net 14% below sign-off on the speed grade (run r17). Its cycle figures are the C-stepping's.

The E-stepping keeps the D-stepping's function and limits at 1.0 GHz and adds spare cells for changes in the metal masks alone. Its base, ``ccp_e0``, is the D-stepping's synthesized netlist laid out anew with the same scripts on the same die, pins, pin order, macro placement and power grid, with a cluster of 22 spare cells (two INVx2, six BUFx2, two NAND2xp5, two NOR2xp33, AOI22xp5, OAI22xp5, two AO22x1, XOR2xp5, HB1xp67, two scan flip-flops SDFHx1 and a tie-high and tie-low cell, all LVT) on a grid of about 20 um over the placeable area, in the band, the channels and the row ends. The plan's cluster held 16 cells; its buffers, flip-flop and AO22 ran out round the lanes in the first metal revision, so each gained more (run r22). The 76 clusters add 1,672 cells and 170 um2 of cell area (1.0% of it), and every standard cell stands within 15 um of one. The base's layout keeps 60 ps of slack on the paths into the lanes' rate registers and the fit's Cb weight bit 3, where the metal revision adds spare gates; this is a layout constraint only, and sign-off times the base with the functional constraints. Spare gates have their inputs on the cluster's tie cells and are kept from repair; each spare flip-flop is clocked from the free clk tree and stitched into a scan chain with D tied low, so that a fix rewires only D and QN. The spare table (name, master, place) goes with the hand-off views. The metal revision ``ccp_e1`` makes the E1 change of the rate above by rewiring spare cells of the base's routed layout, and keeps the base's cells, places, sizes, clock tree and every layer from M5 up. Its cycle figures are the D-stepping's.


Compact derivative
------------------

The compact derivative ``ccp_compact`` is for a core with less room. It has the function of the E-stepping's metal revision (the C-stepping's CCP_OFF, the D-stepping's SRAM clock gates and the E1 rate with its syntax bins), the same 14 macros, ports, pin order, clocks, modes and limits, and the same spare array, with at most 14,800 um2 of routed standard cells (17,084 um2 in the E-stepping, run r24) on a die of at most 39,000 um2 (42,025 um2). The decision words are exactly the E-stepping's, in the same order.

Area by unit
~~~~~~~~~~~~

The table gives each unit's standard cells as synthesis builds them with the hierarchy kept, macros left out: the E1 sources (``make area-e1``, run r25), the recovery planned for the unit with its estimate, and the derivative (``make area-compact``, run r28). Once scan flip-flops (1.35 um wide against 1.08 um), taps, spares and port buffers are in, the E-stepping base placed 14,680 um2, 1.128 times the synthesized area, and routing added 16.4% more.

======================  ===============  ==========================================  ========  ===============  ======
unit                    E1 area (um2)    recovery                                    estimate  derivative       change
======================  ===============  ==========================================  ========  ===============  ======
column transform        3,776            even half split again                       3,300     3,105            -672
lanes (three)           3,303            widths that no value reaches                3,200     3,277            -27
row transform           2,261            even half split again                       1,950     2,154            -107
coefficient select      1,082            store and fields sized from the scan order  600       794              -288
sequencer               811              slot table sized from the round schedule    450       636              -175
fit                     551              widths that no value reaches                530       562              +11
ingest                  500              none planned                                500       409              -91
decide                  313              widths that no value reaches                300       313              0
SRAM wrappers           280              none (read data capture)                    280       280              0
registers, port, glue   141              none                                        141       142              +1
total                   13,018                                                       11,250    11,670           -1,348
======================  ===============  ==========================================  ========  ===============  ======

The registers fall from 15,095 to 14,271. The fit and the decide keep their released RTL; their figures move with the synthesis around them. The lanes' register saving (174) shows little in area, because the pick it moves forward costs about as much logic as the registers it saves.

The derivative saves 1,348 um2 at synthesis and 1,653 um2 at placement (13,027 um2 placed against the base's 14,680, run r26), short of the 2,000 um2 that the plan asked of the RTL before the outline was fixed. The outline was fixed at the goal's die all the same, because the layout recovers the rest: the derivative keeps no slack for a metal revision, and its placer leaves buffering and sizing to the repairs on the spread placement, which saved 1,258 um2 of routed area on the same netlist (run r27).

Transform engines
~~~~~~~~~~~~~~~~~

Each engine keeps the released engine's ports and its timing at them, and gives output pair j (even row 2j and odd row 2j+1) every cycle. The odd row keeps the released 16-tap product on o[n] = x[n] - x[N-1-n]. The even row takes the even half e[n] = x[n] + x[N-1-n] split again, as in the standard's partial butterfly: a row with 2j = 0 mod 4 needs only the sums e[n] + e[N/2-1-n] and a row with 2j = 2 mod 4 only the differences e[n] - e[N/2-1-n], for n below N/4. Both give the same integers as the full even sum, so rounding and clipping are unchanged. The even row therefore uses an 8-tap product (ccp_dct_even_product), and an engine holds 24 general products instead of 32, about 22% fewer partial-product bits.

====  ===========  =======================  ==========
N     pair cycles  even taps                odd taps
====  ===========  =======================  ==========
4     1            4 (e0 and e1 twice)      4
8     4            2                        4
16    8            4                        8
32    16           8                        16
====  ===========  =======================  ==========

At N = 4 the even product takes e0 and e1 on taps 0, 1, 4 and 5, as the released table does. Coefficients for cycle t+1 are selected in cycle t from the size and the pair, and in the same cycle the engine registers which operands the products will read (sums or differences, buffer and entry), one-hot, so that the product stage starts at a register-driven AND-OR. Cycle t+1 forms the nibble products and the group sums, and cycle t+2 adds, rounds and clips, as before.

The row engine forms the sums and differences when the last word of a row is loaded and holds them in 8 + 8 registers until the next load. The column engine forms them as the mirrored rows arrive. The first N/4 pairs push e[p] onto a stack of eight slots per buffer entry, and each later pair adds its first row to the top in place, keeps the difference in a partial register, and with its second row rotates the finished sum and difference in at slot 7. Every update is one adder deep, as in the released engine, and tap n always reads slot 7-n.

The column buffer's lifetimes at N = 32 in steady state, in cycles from the launch of sweep k, show why its two buffers stay:

=========================================  ==========
event                                      cycles
=========================================  ==========
reads of sweep k                           0 to 31
arrivals of sweep k (pair p at 3 + 2p)     2 to 33
pushes of e[0] to e[7]                     3 to 17
pops, final sums and differences           18 to 33
products of the first column (entry 0)     34 to 49
products of the second column (entry 1)    50 to 65
arrivals of sweep k+1 (other buffer)       34 to 65
arrivals of sweep k+2 (this buffer)        from 66
=========================================  ==========

Sweep k+1 writes both its columns from cycle 37, while both columns of sweep k are still being read (the first until 49, the second until 65), so near the end of a sweep three columns are live. One buffer of two columns would hold the next sweep's arrivals back until cycle 66, which adds cycles to every column. A pool of three columns handed out in turn would save a quarter of the storage (about 560 flip-flops), but it puts a three-way choice in front of the multipliers and on every write, and that stage is the engine's critical path.

Coefficient select and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both units keep their ports and their timing at them. The bench itself fills all 16 slots of the sequencer, with up to 15 blocks waiting between allocation and the row engine and 16 after the fit or the column start, so the slot table keeps its depth. What goes are fields that follow from the order of the blocks:

=============================================  ==========================  ===========================================  ==========================
field                                          released                    derivative                                   assertion
=============================================  ==========================  ===========================================  ==========================
residual ring base of each slot                16 x 9 bits                 one running base at the row pointer          residual_bases_packed
coefficient ring base of each slot             16 x 9 bits and a copy      one running base at the issue pointer        coefficient_bases_packed
transformed components of each slot            16 x 3 bits                 a done pointer and a component count         components_done_in_order
ring base in the select's queue and walker     9 bits                      7 bits (blocks are whole 4-word columns)     round_base_aligned
=============================================  ==========================  ===========================================  ==========================

Each base follows from the one before, because the ingest's write pointer starts at 0 and moves one word per word written, the column engine starts blocks in slot order and moves its pointer by the block's words, and it finishes Y, Cb and Cr of one block before the next. These hold only because the neighbours behave so, which no proof at the unit's ports can show, so each is an assertion in the derivative's RTL and fails the top-level bench if it is ever broken.

The coefficient select's sub-block store, queue entries and beat registers now each have a clock gate of their own (28 gates in place of one), which removes about 1,900 hold multiplexers. Each gate's test enable is scan_en, as for the other gates.

