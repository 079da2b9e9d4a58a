Run 12: C-stepping ECO, CCP_OFF brought into the routed B-stepping
====================================================================

``make eco_c`` at 8 threads: the patched copy of the sources (``make c-sources``), synthesis of the patched RTL (91,304 cells with the macros, 3 minutes), the cones of the changed registers (scripts/eco_cone.py) and flow/eco_c.tcl on build/eco_b/final.odb, 2 minutes. The same inputs gave byte-identical DEFs in every repeat.

The RTL patch changes the next state of 45 registers, the sequencer's candidate list (list_comp, list_widx and list_remaining) and read data bit 1, and adds one, u_registers.ccp_off. Their fan-in cones in the synthesized netlist of the patched RTL, walked back to register outputs and ports, hold 350 cells with 139 inputs. The ECO brings those cells in, moves the 45 D pins to them and removes the gates of the old cones, which then drive nothing. The flow checks first that no gate of the B-stepping drives nothing, so that the removed gates are exactly those of the old cones.

.. list-table::
   :header-rows: 1

   * - figure
     - B-stepping (run r11)
     - C-stepping ECO
   * - cells added
     -
     - 385: 350 of the cone, the CCP_OFF flip-flop, 34 slew buffers
   * - cells resized, moved
     -
     - 0, 0 of 116,206 placed cells
   * - cells removed
     -
     - 239: 205 gates of synthesis in the old cones and 34 buffers that the A- and B-stepping repairs had put on them
   * - nets routed again
     -
     - 184 touched by the edit, and those of the repair
   * - router: setup, hold (10 ps)
     - +26.9 ps, +9.6 ps
     - +15.8 ps, +9.6 ps
   * - sign-off: setup, hold (10 ps)
     - +39.6 ps, +6.0 ps
     - see run r13
   * - routing violations
     - 0
     - 0

Frozen: the pins, outline, ports, the clock tree with the new flip-flop as its one added sink, the placement of every B-stepping cell except the 239 removed, and the special nets (own check, all 135,521 wires identical). The CCP_OFF flip-flop goes to the centre of the 45 changed registers, on the leaf of the nearest register of an ungated clk leaf (u_sequencer.list_widx[19], 0.7 um away), with that register's scan enable, and ahead of it in its chain, so chain 8 holds 1,001 flip-flops and the scan shift runs through all 16 chains of the C netlist.

Three runs were needed.

1. The new cells went to the mean of the cells they connect to, the flip-flop among them. The flip-flop landed beside the register file, 45 um from the sequencer, and its path through the new list count (14 levels, two full adders) missed setup by 1.8 ps after routing. Hold repair, with the flow's margin of 5 ps, also padded 165 narrow endpoints all over the block, none of them on the ECO.
2. With the flip-flop at the centre of the changed registers and a hold margin just under zero, the router read +6.0 ps of setup, no hold miss and no padding. Sign-off failed on two checks. The equivalence of the layout with the full synthesis of the patched RTL left 520 of 15,080 registers undecided, the adder trees of the row and column transforms and of the fit, because that synthesis differs from the A-stepping's in every cone, not only in the changed ones. The slew of seven pins on the ECO's nets read 100.3 to 102.9 ps against the limit of 100 ps, and the cone took rst_n ahead of its port buffer.
3. The proofs now use the A-stepping's synthesized netlist with the same cones brought in by the same procedures (flow/eco_c_netlist.tcl, build/c/netlist/ccp.v), which is the patched RTL's netlist that the layout implements. Repair works on the ECO's own nets and cells alone, every other net and cell being marked, and repairs them to 90 ps. A port that feeds only its port buffer is taken after that buffer. Sign-off passed (run r13).

The full synthesis of the patched RTL still serves as the source of the cones. Its own equivalence with the patched RTL is not proved here; the layout's is, by the sign-off command's rtl check, which compares it with the patched RTL directly.
