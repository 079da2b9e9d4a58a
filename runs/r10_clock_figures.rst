Run 10: clock insertion delay and skew at the registers and SRAM clock pins
===========================================================================

``make clock-figures`` (scripts/clock_figures.tcl) on the hand-off netlist and parasitics of each revision (``make handoff``), the layouts of run r09, one corner a session, without the analysis derates. The B-stepping's figures equal the A-stepping's to 0.1 ps, since the ECO leaves the tree frozen. Verdict: PASS at both corners for both revisions. Excerpt (A-stepping)::

    clock figures at the slow corner:
    clock_figures: clk/registers  14995 registers, insertion 253.4 to 283.5 ps (mean 263.7), skew 30.1 ps, depth 7 to 8
    clock_figures: clk/srams      14 SRAM clock pins, insertion 281.8 to 296.7 ps, +18.2 to +33.0 ps from the registers' mean; skew over all 43.3 ps
    clock_figures: clk/sram_tree  0 of 14 SRAM clock pins at a depth that no register of clk has  pass
    clock_figures: rclk/registers 84 registers, insertion 261.6 to 262.4 ps (mean 262.1), skew 0.8 ps, depth 10 to 10
    clock figures at the fast corner:
    clock_figures: clk/registers  14995 registers, insertion 154.3 to 179.3 ps (mean 163.3), skew 25.0 ps, depth 7 to 8
    clock_figures: clk/srams      14 SRAM clock pins, insertion 173.2 to 184.9 ps, +9.9 to +21.6 ps from the registers' mean; skew over all 30.5 ps
    clock_figures: rclk/registers 84 registers, insertion 153.0 to 153.9 ps (mean 153.5), skew 0.9 ps, depth 10 to 10

The SRAM clock pins sit on the register tree at leaf depth, as the specification asks, but arrive after the registers. On the path traced at the slow corner (u_coef_cb_pong), the SRAM's clock buffer, which takes the size of the leaf buffer of the capture registers (BUFx8), drives 25 fF in 70 ps, where that leaf buffer drives 15 fF in 52 ps.

What it decided: the tree stays as signed off. No limit binds the offset, and the sign-off command times every SRAM path on this tree: the worst setup path of run r09 runs between registers of the row engine (+39.6 ps), so every SRAM path has at least that slack. The offset is listed under Not covered in doc/verification.rst. Sizing the SRAM clock buffers for their load would bring them earlier, at the cost of a new tree, routing and sign-off of both revisions.

The sign-off command's own clock figures on the same layout (run r09) are a mean register arrival of 256 ps at SS with its derates and extraction, and a skew of 31 ps; the two measures differ in derates and in the parasitics read.
