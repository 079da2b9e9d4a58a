Run 23: the E1 metal revision on the base's spares, and its sign-off
=====================================================================

The metal revision ``ccp_e1`` adds the candidates' syntax bins to the rate (doc/spec.rst, Scoring a candidate) by rewiring spare cells of the base's routed database (run r22). The change is written three times: as RTL, model and bench patches in eco/e1/, and as eco/e1/patch.v, the same logic over the base's own nets, whose ports eco/e1/patch_pins.tsv ties to pins of the base (a signal that the patch reads, a pin that it moves, or a register that a spare flip-flop becomes). Synthesis maps patch.v onto the spare gates' masters alone (``make e1-patch``). ``make e1-connect`` then places each mapped gate and each new register on the nearest free spare of its master, where its neighbours pull it, and makes the connections on the base's database (flow/eco_e1.tcl). ``make e1-final`` routes them (scripts/eco_route.py, flow/eco_route.tcl) and reads the result back.

The change
----------

Each lane takes its candidate's bins with the round settings into three new registers, from the weight index and a coded flag, and its rate register starts the round from them instead of from zero. Only the three low bits of the value that the rate register loads change there, so the carry stays inside the existing adder. The coded flag is CCP_OFF at 0 and some luma energy, taken when the block's list is fixed (u_sequencer.list_coded), sent with each round (u_sequencer.round_coded), queued with the round's settings in the coefficient select (u_select.queue_coded[0:1]) and sent with its first beat (u_select.beat_coded). The fit marks a block without luma energy by storing its Cb weight zero as the unused code 12, and the sequencer's head copy takes the code apart into weight zero and u_sequencer.head_luma_zero. The 15 new registers are spare flip-flops on the free clock, and the RTL gives them the free clock too.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - patch logic mapped onto spare gates
     - 64 gates: 19 OAI22xp5, 19 INVx2, 10 NOR2xp33, 8 NAND2xp5, 5 AO22x1, 3 XOR2xp5
   * - new registers on spare flip-flops
     - 15 (9 lane bin registers, 6 for the coded flag and the luma mark)
   * - spares taken, clusters touched
     - 79 in 21 of 76 clusters (build/e1/eco/spare_use.tsv gives each spare's function)
   * - pins moved
     - 16 (rate adder inputs in the three lanes, the fit weight register's D, the head copy's D, and two mask inputs tied high)
   * - nets changed
     - 156: 64 new, 52 with gained pins, 42 with lost pins
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off's frozen check)

Rounds
------

1. The first patch marked the luma-less block on the table side of the fit: the fit weight's inverter took the mark for the sixteen table entries, and the fit register's own hold input moved to a clean copy of the bit. The route held every other net's wiring and failed: the spare pins of 16 OAI22 cells were shut in, because the cluster's tie nets run over them on M2 and cover every track, and end-of-line spacing failed between new nets on their A1 and A2 pins. The tie nets of the clusters in use are therefore routed again whole on M2 to M4. In the base they lie on M1 to M3 alone, and the route fails if one reaches M5.
2. The route then closed with 0 violations, but its read-back check found 26 dead ends on two nets that had lost a pin and kept other loads: the fit's weight net to the hold input and the head copy's D net. Both stubs climb to M6 over 20 to 24 um, and cutting them would change M5 and M6. A netlist-level simulation of the first patch also failed a zero-luma block of the extremes run, because in the synthesized netlist one table entry reads the fit register's inverted output directly, where the routed netlist reads it through the inverter. The mark therefore moved into the fit register: it loads the code 12 at the rule step, through a NOR2 and an inverter on its D input, and the table takes it through the existing wiring. The head copy's D pin moves to the new logic, which reads the table's inverted bit at the inverter's input, so the inverter's output net keeps no load and its upper stub stays as a wire of a one-pin net, which neither the router's check nor sign-off's counts as a fault. Rewiring that inverter's input instead left a dead end on its input net, whose stub also climbs to M5.
3. The route of that patch left 52 violations, 43 of them shorts on branches of nets that gain pins (the spare flip-flops' outputs and the select's enable nets). The global router skips a net that already has wiring, so those nets got no guides and their long branches crossed held wires. flow/eco_route.tcl now lifts their fixed wiring during the global route and puts it back for the detailed route, and fails if a routed net has no guides. The route then closed: 145 nets routed, 30 tie nets among them, 74,541 nets held, 0 violations, 115 s and 1.45 GB.

The layers of the base and the revision, compared by ``make e1-layers``:

::

    layer  state    added  removed  nets
    V1     changed    396      340   155
    M2     changed    614      416   155
    V2     changed    600      190   153
    M3     changed    692      127   152
    V3     changed    686        3    90
    M4     changed    353        1    88
    V0, M1, V4 to V9, M5 to M9, Pad: same
    eco_route: only allowed layers changed

Changed paths
-------------

Setup at SS and hold at FF (10 ps uncertainty) of the endpoints that the revision changes, by our extraction on both routed layouts (``make e1-paths``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - base setup, hold (ps)
     - revision setup, hold (ps)
   * - the lanes' rate registers (48, the Rice loop's accumulator)
     - +77.5, +26.4
     - +41.2, +26.4
   * - the fit's Cb weight bit 3
     - +71.6, +50.3
     - +8.8, +51.1
   * - the table's weight bit 3 (16)
     - +471.1, +27.5
     - +471.1, +27.5
   * - the head copy's weight bit 3
     - +250.4, +57.3
     - +93.9, +100.8
   * - the 15 spare flip-flops used
     - tied
     - +160.2, +28.7

The rate loop keeps 41 ps, since the round start enters the adder at its three low bits. The fit's weight bit is the slowest changed path: the NOR2 and inverter that add the mark stand in a cluster 11 um from the register.

Proof and simulation
--------------------

The revision's netlist (``make e1-netlist``, the D-stepping's synthesized netlist with the same patch) was proved equal to the patched RTL. Proofs of the routed netlist itself ran out of their 10 minutes with either synthesis's stages as hints. On the revision's netlist, the D-stepping's stages alone left 206 compare points, the lanes' lambda products, open after 40 minutes. With the stages of both syntheses (``make e1-equiv``):

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    1,213 compare points, 361 s, 3.2 GB

The same netlist passed the bench's sizes (with syntax_bins), extremes (with zero_luma), latency (with ccp_off_rounds) and registers runs in the simulator with the kit's cell models.
