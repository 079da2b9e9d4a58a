Run 20: the D-stepping's first layout and its sign-off
======================================================

The D-stepping's sources (the C-stepping's patched copy with eco/d/rtl.patch) were synthesized at 1.0 GHz and laid out anew with the layout scripts of commit 43c29c0 and eco/d/settings.tcl, in build/d, on the released C-stepping's die, pins, macro placement and power grid (``make d-layout``, commit 74e4618, working build, 8 threads). The whole layout took about 9 minutes. No closure round was needed: the first routed layout passed sign-off.

Layout
------

Synthesis gave 97,621 standard cells by the sign-off count, against the C-stepping's 93,125 (the A-stepping's netlist with the ECO's cones) and the speed grade's 98,902. Placement missed by 63.1 ps before repair, on the fit's cross product (u_ingest.fit_cr[19] to u_fit.cross_high[41]). The tree stage's repair met it with 3.7% SLVT. The tree stage hung each SRAM's clock gate, swapped to ICGx4, where the C-stepping's SRAM clock buffer stands, on the parent net of its capture registers' leaf buffer:

::

    cts: u_coef_cr_pong.u_macro clock from gate u_coef_cr_pong.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) on clknet_4_19__f_clk
    cts: u_tr_1.u_macro clock from gate u_tr_1.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) on clknet_4_7__f_clk
    clock_slew: 0 drivers resized for a target of 80.0 ps, 0 nets left over it

The clock-net target of 80 ps (eco/d/settings.tcl) allows for the difference that run r17 measured on the speed grade's failing net: our extraction read 90.6 ps where sign-off read 103.2 ps, 12.6 ps or 14% more. 80 ps by our estimate is about 91 ps by sign-off's reading. No clock net read over it after the tree or after global routing, and sign-off read the worst clock-net transition at 84.1 ps, at the gate of u_coef_cr_ping (below), so the fallback stage flow/eco_clock.tcl was not used. A scratch reading of the routed database with our extraction (the extraction of the routing stage, both corners loaded) gives 84.2 ps on that gate's output, the same as sign-off's 84.1 ps. On these short gate-to-pin nets the gate's own drive sets the transition, and the 14% of run r17 belongs to that net's 117 um of wire. The tree and global-route estimates read the gated nets under 80 ps, so no gate was resized, and the gates end 16 ps inside the limit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - SLVT
     - hold buffers
     - overflow, DRC
   * - placement
     - -63.1 (TNS -968)
     -
     - 14.0%
     -
     -
   * - clock tree, after repair
     - +28.6
     - +5.1
     - 3.7%
     - 2.18%
     -
   * - global route, after repair
     - +11.3
     - +5.3
     -
     -
     - 0 overflow
   * - routed, extracted, after repair
     - +9.9
     - +9.6 at 10 ps
     - 2.0%
     - 2.66%
     - 0 DRC

Own checks (``make own-checks-d``) all passed: floorplan check 7 of 7 at 52.5% utilization after the scan swap, reset simulation, scan shift through all 16 chains (79 to 1,000 flops at 10 ns), layout figures (SLVT 2,725 of 135,533 cells, 2.01%; hold buffers 1.25% of standard-cell area by name; M7 reservation) and the clock figures with the SRAM gates. ``make d-equiv`` proved the synthesized netlist equal to its RTL (EQUIVALENT).

Clock and gate enables
----------------------

From the hand-off netlist and parasitics (scripts/clock_figures.tcl, without the analysis derates):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - clk at the registers (14,996)
     - 247.0 to 278.4 ps, mean 261.8
     - 151.0 to 172.9 ps, mean 159.6
   * - SRAM clock pins against the registers' mean
     - +22.6 to +36.8 ps
     - +13.3 to +25.6 ps
   * - rclk at the registers (84)
     - 256.0 to 257.5 ps
     - 149.6 to 151.7 ps
   * - SRAM gate enables, setup
     - +318.9 ps (u_coef_cr_pong) to +568.9 ps
     - +635.6 to +770.9 ps
   * - SRAM gate enables, hold
     - +202.7 ps (u_coef_cb_ping) to +411.1 ps
     - +93.5 ps (u_coef_cb_ping) to +195.1 ps

Each SRAM's clock pin and gate enable:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin, slow corner (against the registers' mean)
     - gate enable setup, hold (slow)
     - gate enable setup, hold (fast)
   * - u_coef_cb_ping
     - 297.5 ps (+35.7 ps)
     - +468.7 ps, +202.7 ps
     - +721.7 ps, +93.5 ps
   * - u_coef_cb_pong
     - 288.7 ps (+26.9 ps)
     - +397.5 ps, +285.6 ps
     - +673.6 ps, +139.8 ps
   * - u_coef_cr_ping
     - 287.1 ps (+25.4 ps)
     - +326.7 ps, +296.7 ps
     - +649.7 ps, +144.3 ps
   * - u_coef_cr_pong
     - 284.4 ps (+22.6 ps)
     - +318.9 ps, +355.6 ps
     - +635.6 ps, +174.2 ps
   * - u_coef_y_ping
     - 289.4 ps (+27.6 ps)
     - +500.1 ps, +326.2 ps
     - +731.8 ps, +156.6 ps
   * - u_coef_y_pong
     - 288.9 ps (+27.1 ps)
     - +402.1 ps, +411.1 ps
     - +675.2 ps, +195.1 ps
   * - u_res_cb_ping
     - 286.7 ps (+24.9 ps)
     - +456.2 ps, +276.0 ps
     - +704.4 ps, +140.2 ps
   * - u_res_cb_pong
     - 295.8 ps (+34.0 ps)
     - +367.5 ps, +360.0 ps
     - +658.6 ps, +185.1 ps
   * - u_res_cr_ping
     - 292.8 ps (+31.0 ps)
     - +414.2 ps, +284.0 ps
     - +686.5 ps, +136.0 ps
   * - u_res_cr_pong
     - 298.0 ps (+36.2 ps)
     - +422.1 ps, +284.6 ps
     - +690.7 ps, +140.4 ps
   * - u_res_y_ping
     - 286.5 ps (+24.7 ps)
     - +452.7 ps, +278.2 ps
     - +701.8 ps, +137.4 ps
   * - u_res_y_pong
     - 292.5 ps (+30.7 ps)
     - +369.2 ps, +356.0 ps
     - +662.5 ps, +173.7 ps
   * - u_tr_0
     - 284.9 ps (+23.1 ps)
     - +568.9 ps, +315.7 ps
     - +770.9 ps, +151.8 ps
   * - u_tr_1
     - 298.6 ps (+36.8 ps)
     - +528.6 ps, +299.6 ps
     - +751.1 ps, +145.8 ps

The enables are registered ce terms a few gates deep, so they are far from binding. The SRAM clock pins arrive a few ps later than in the C-stepping (18 to 33 ps at the slow corner, run r10), because the gate is slower than the clock buffer it replaces; sign-off times every SRAM path with the tree as built.

Sign-off
--------

``signoff run signoff/ccp_d.toml --record`` (working build, 41 minutes):

::

    PASS  frozen       6 of 6 items passed, 714 s
    PASS  electrical   13 of 13 items passed, 985 s
    PASS  slack        45 of 45 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  rtl          7 of 7 items passed, 2269 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=97621 die_area_um2=42025 ... power_mw=84.259 period_ns=1
             setup_slack_ns=0.017186 hold_slack_ns=0.009393 ...
    SIGNOFF PASS ccp_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Worst setup path (func, SS): +17.2 ps, u_col.compute_buffer to u_col.u_even.high_sum[2][20] (the column transform's even-part sum).
- Worst hold path (FF, 10 ps uncertainty): +9.4 ps, u_ingest.half_cr[20] to the scan input of u_ingest.alloc_qp_cr[5].
- Shift mode: setup +465 ps, hold +9.4 ps.
- Worst data-net or clock-net transition, SS: 84.1 ps at u_coef_cr_ping.u_clock_gate.u_icg/GCLK (limit 100 ps).
- Static IR drop: 0.70% on VDD and 0.71% on VSS, with each SRAM at its power-analysis figure plus 2.0 mW. ``make ir-estimate`` on the same layout (ESTIMATE) gives 0.70% and 0.71% at that figure, 0.64% and 0.65% at the Liberty figure alone (0.84 mW an SRAM on average), and 0.65% and 0.69% at 2.0 mW alone.
- Frozen: ports, pins, pin order, outline, M8 and M9 all unchanged against the C-stepping's layout.
- rtl: 1,547 of 46,416 compare points (the lanes' lambda products) rest on random simulation, which ``make d-equiv`` covers by proof.
- Mutants: 30 of 30 and 18 of 20 caught; the two control survivors are those of the C-stepping (row engine's read release, column engine's compute countdown). One mutant of the draw sits in an SRAM gate: the enable of u_res_cr_pong's gate stuck at 0, which the latency run caught.

Power before and after
----------------------

Both columns are the sign-off command's power check on the same workload (20,470.5 ns), summed by scripts/power_table.py with each SRAM at its Liberty figure plus 2.0 mW. They rest on the macro's typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - kind
     - C-stepping (run r19)
     - D-stepping (this run)
   * - SRAMs, internal
     - 37.74 mW
     - 9.77 mW
   * - SRAMs, switching and leakage
     - 2.11 mW
     - 1.94 mW
   * - SRAMs, the added 2.0 mW each
     - 28.00 mW
     - 28.00 mW
   * - registers
     - 18.18 mW
     - 17.77 mW
   * - logic (with fillers and taps)
     - 17.26 mW
     - 18.97 mW
   * - clock buffers
     - 7.79 mW
     - 7.75 mW
   * - clock gates (7, then 21)
     - 0.01 mW
     - 0.07 mW
   * - power_mw
     - 111.09 mW
     - 84.26 mW

.. list-table::
   :header-rows: 1

   * - SRAM internal power, each
     - C-stepping
     - D-stepping
     - duty on the workload (run r19)
   * - residual (6)
     - 2.694 mW
     - 0.408 mW
     - 15.0%
   * - transpose (2)
     - 2.702 mW
     - 1.828 mW
     - 67.5%
   * - coefficient Y (2)
     - 2.696 mW
     - 0.747 mW
     - 27.5%
   * - coefficient Cb and Cr (4)
     - 2.695 mW
     - 0.544 mW
     - 20.0%

The SRAMs' internal power fell by 27.97 mW, exactly as the plan of run r19 predicted from the counted duties. The new synthesis brings 1.7 mW more logic and 0.4 mW fewer register power, so the block saves 26.83 mW (24%) and ends 9.7 mW under the goal of 94 mW.

Not done or not checked here: the wrapper's read-capture registers stay on the free clock (about 1.4 mW, run r19). No closure round and no ECO were needed. The D-stepping's equality with the C-stepping at the ports rests on the unchanged bench and its figures (1,492, 75 and 7,474 cycles), not on a proof, because the macros' clock pins differ by design.
