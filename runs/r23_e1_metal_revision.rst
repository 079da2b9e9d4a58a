Run 23: the E1 metal revision on the base's spares, and its sign-off
=====================================================================

The metal revision ``ccp_e1`` adds the candidates' syntax bins to the rate (doc/spec.rst, Scoring a candidate) by rewiring spare cells of the base's routed database (run r22, whose last base layout was made for it). The change is written three times: as RTL, model and bench patches in eco/e1/, and as eco/e1/patch.v, the same logic over the base's own nets, whose ports eco/e1/patch_pins.tsv ties to pins of the base (a signal that the patch reads, a pin that it moves, or a register that a spare flip-flop becomes). Synthesis maps patch.v onto the spare gates' masters alone (``make e1-patch``). ``make e1-connect`` then checks and resolves the taps against the base's layout (scripts/tap_check.py), places each mapped gate and each new register on a free spare of its master, buffers the slow nets with free spare buffers, and makes the connections on the base's database (flow/eco_e1.tcl). ``make e1-final`` routes them (scripts/eco_route.py, flow/eco_route.tcl) and reads the result back.

The change
----------

Each lane takes its candidate's bins with the round settings into three new registers, from the weight index and a coded flag, and its rate register starts the round from them instead of from zero. Only the three low bits of the value that the rate register loads change there, so the carry stays inside the existing adder. The coded flag is CCP_OFF at 0 and some luma energy, taken when the block's list is fixed (u_sequencer.list_coded), sent with each round (u_sequencer.round_coded), queued with the round's settings in the coefficient select (u_select.queue_coded[0:1]) and sent with its first beat (u_select.beat_coded). The fit marks a block without luma energy by storing its Cb weight zero as the unused code 12, and the sequencer's head copy takes the code apart into weight zero and u_sequencer.head_luma_zero. The 15 new registers are spare flip-flops on the free clock, and the RTL gives them the free clock too. Where a register's load enable arrives late (the lanes' take and the select's first drained beat), the patch selects with it at the last gate, an OAI22 that takes both polarities of the enable from the base; the rate's start muxes are AO22x1 written out in the patch, with both polarities of the first-beat flag taken from the flag's buffer tree in the base.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - patch logic mapped onto spare gates
     - 68 gates: 17 INVx2, 17 NAND2xp5, 13 OAI22xp5, 10 AO22x1, 7 NOR2xp33, 3 XOR2xp5, 1 AOI22xp5
   * - new registers on spare flip-flops
     - 15 (9 lane bin registers, 6 for the coded flag and the luma mark)
   * - spare buffers on slow nets
     - 66 (59 BUFx2, and 7 AO22x1 wired as buffers where the buffers ran out)
   * - spares taken, clusters touched
     - 149 in 20 of 76 clusters (build/e1/eco/spare_use.tsv gives each spare's function)
   * - pins moved
     - 16 (rate adder inputs in the three lanes, the fit weight register's D, the head copy's D, and two mask inputs tied high); two of them on the other input of their gate, where the base's repair swapped the inputs
   * - nets changed
     - 235: 134 new, 63 with gained pins, 46 with lost pins; 33 tie nets routed again whole
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off's frozen check)

Rounds
------

1. The first patch marked the luma-less block on the table side of the fit. The route held every other net's wiring and failed: the spare pins of 16 OAI22 cells were shut in by the clusters' tie nets, which run over them on M2, so the tie nets of the clusters in use are routed again whole on M2 to M4 (they lie on M1 to M3 in the base, and the route fails if one reaches M5). Its read-back then found dead ends on two nets that had lost a pin and kept other loads, with stubs that climb to M6, and a netlist simulation of that patch failed a zero-luma block. The mark therefore moved into the fit register (code 12), and the head copy's D pin moved to new logic, so the inverter's output net keeps no load and its upper stub stays as a wire of a one-pin net. Shorts on branches of nets that gain pins followed, because the global router skips a net that already has wiring; flow/eco_route.tcl lifts those nets' fixed wiring during the global route.
2. That layout, on the first base, was signed off: every check passed but electrical, with 139 pins over the 100 ps data-net transition (worst 246.6 ps at spare_5_1_oai0/B1). The spare gates are of half strength and less and drove nets across clusters.
3. Spare buffers on the slow nets and AO22x1 start muxes: the electrical estimate improved, but our extraction read -12.4 ps on the rate loop and -52.6 ps into the spare flip-flops. The loop's start passed an inverter on the heavily loaded first-beat flag and a far AO22; the bin registers' inputs passed eleven weak gates and buffers spread over five clusters, since the synthesis of the patch had put the late take signal deep in the logic.
4. The late selects went to the last gate (OAI22 with both polarities from the base), the first-beat flag's polarities were taken from the base's buffer tree, and the placement changed: the start muxes are placed first, each in turn taking its nearest free AO22 in the order of what waiting would cost it, the nets of the loop pull four times as hard, and moves to free spares and swaps between spares of one master then lower the weighted wire length (by 10% to 15%). The rate loop came to +17.9 ps and the spare flip-flops to +136.6 ps, but 18 nets still read over 100 ps: every buffer of the clusters round the lanes and the coefficient select was taken, and the far buffers that the first rule chose only lengthened weak drivers' wires.
5. The base's mix was revised (run r22): six buffers, two flip-flops and two AO22 a cluster. On the first revised base (four buffers) ten nets stayed over the limit; on the next (six buffers) the slews nearly closed, but that layout's rate loop kept only +17.0 ps of its own, and the revision read -31.6 ps. The base was laid out again with 60 ps of slack kept on the paths that the revision lengthens.
6. A new base layout renames and restructures the base's buffer trees, and the layout's repair reuses the synthesized netlist's inverters in new trees, so the pins of the first tap table carried other signals there: the drain's first beat read the other polarity, and one instance was gone. scripts/tap_check.py now traces each tap to its driver in both netlists and fails on a difference, and resolves taps marked auto in the layout. Buffering became: two further passes on the buffers' own nets, the weak gates' nets first (a buffer in their own cluster), then the base's nets (a buffer within a cluster pitch, as near the net as can be, since its wire slows the base's own loads), then the rest (near their loads); loads more than one and a half cluster pitches apart take a buffer each; where the buffers run out a free AO22 serves as one. The bins' weight index was taken in its positive polarity from the base's inverters, which left the select's flip-flops with their own loads alone. Our extraction then read no net over 100 ps and every changed path positive.
7. The first sign-off of that layout failed equiv (15 of lane 2's rate registers) and the gate-level runs: the base's repair had swapped the inputs of two gates whose pins the revision moves (an AND2 of lane 2's bit 0 and the full adder of its bit 2), so the revision moved the other operand. The tap check now also requires a moved pin to carry the same signal in both netlists and moves the gate's pin that carries it; it fails on a moved pin that names a gate's output (``make e1-tap-check-faults``).

The layers of the base and the revision, compared by ``make e1-layers`` on the signed-off layouts (the table first given here came from an earlier layout; corrected after run r24, whose compare of the same DEFs gave the same figures as the working build's):

::

    layer  state    added  removed  nets
    V1     changed    538      412   234
    M2     changed    815      489   234
    V2     changed    831      174   218
    M3     changed    845      122   216
    V3     changed    762       22   159
    M4     changed    398       11   155
    V0, M1, V4 to V9, M5 to M9, Pad: same
    eco_route: only allowed layers changed

One stub is kept at M5 and above: the wire of the one-pin net _069269_ from VIA45 up, whose pin moved (round 1). The route: 225 nets routed, 63,402 held, 0 violations, 71 s.

Changed paths
-------------

Setup at SS and hold at FF (10 ps uncertainty) of the endpoints that the revision changes, by our extraction on both routed layouts (``make e1-paths``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - base setup, hold (ps)
     - revision setup, hold (ps)
   * - the lanes' rate registers (48, the Rice loop's accumulator)
     - +102.8, +24.0
     - +67.0, +23.9
   * - the fit's Cb weight bit 3
     - +104.0, +52.5
     - +29.7, +46.4
   * - the table's weight bit 3 (16)
     - +473.4, +27.1
     - +473.1, +27.1
   * - the head copy's weight bit 3
     - +242.2, +57.8
     - +159.8, +89.7
   * - the 15 spare flip-flops used
     - tied
     - +198.3, +23.0

The rate loop loses 36 ps to the start mux, and the fit's weight bit 74 ps to the NOR2 and inverter that add the mark; both stay inside the slack that the base kept for them.

Proof
-----

The revision's netlist (``make e1-netlist``, the D-stepping's synthesized netlist with the same patch) was proved equal to the patched RTL with the stages of both syntheses as hints (``make e1-equiv``, EQUIVALENT in 8 minutes); the D-stepping's stages alone left the lanes' lambda products open.

Sign-off
--------

The layout of round 7 passed sign-off (``signoff run signoff/ccp_e1.toml --record``, 47 min 6 s, 16.6 GB at its peak). The run before it, on the same layout, failed only because the two open rows of tb/pending (electrical and slack) had nothing left under them; they were removed.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       17 of 17 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS ccp_e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=84.13 setup_slack_ns=0.019462 hold_slack_ns=0.006457 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0

The worst setup and hold paths are the base's own (+19.5 and +6.5 ps at the base's sign-off); the changed paths keep the margins in the table above. The rtl check leaves 1,538 of 46,558 compare points, the lanes' lambda products, to its random runs, as in every level; ``make e1-equiv`` proves them.

The own checks passed on the revision (``make own-checks-e1``): the tap check and its two faulty tables, the layer compare, the chain and spare items of the floorplan check, reset, scan shift through all 16 chains with the 152 spare flip-flops, the layout figures (SLVT 3.73%, hold cells 1.15%), the changed paths and the clock figures (registers 256.9 to 283.3 ps, skew 26.4 ps, as the base).
