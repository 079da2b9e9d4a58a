Runs
====

One row per run that decided something; each has a record beside this file. Setup WNS and TNS are at the slow corner, hold at the fast corner. Area is standard-cell area (macros excluded). Stage times and the tool that reports each figure are in the records.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis, LANES 2 to 4
     - a3beed1
     - synthesis
     - +6 (estimate, LANES 3)
     -
     -
     -
     -
     - 12,881 (LANES 3)
   * - r02 first placement, trial outline
     - c86e1cc
     - placement
     - -31.6
     - -263
     -
     -
     -
     - 15,251
   * - r03 shift-mode hold at sign-off
     - before fd680e4
     - detailed route
     - +29.5
     - 0
     - +6.0
     - 0
     - 0
     -
   * - r04 routed at RTL freeze
     - fd680e4
     - GDS
     - +10.3 (router), +20.3 (sign-off)
     - 0
     - +5.1 (router), +4.9 (sign-off)
     - 0
     - 0
     - 16,457
   * - r05 B-stepping ECO
     - fd680e4
     - GDS
     - +10.0
     - 0
     - +8.3 at 10 ps uncertainty
     - 0
     - 0
     - 16,527
   * - r06 first full sign-off
     - fd680e4
     - sign-off
     - +20.3
     - 0
     - +4.9
     - 0
     - 0
     - 16,270
   * - r07 A-stepping signed off
     - 310c20a
     - sign-off, PASS
     - +39.6
     - 0
     - +5.9
     - 0
     - 0
     - 15,758
   * - r08 B-stepping signed off
     - e45b425
     - sign-off, PASS
     - +39.6
     - 0
     - +6.0 at 10 ps uncertainty
     - 0
     - 0
     - 15,832
   * - r09 clean-checkout rebuild, both revisions signed off
     - 4f6e199
     - sign-off, PASS (A and B)
     - +39.6
     - 0
     - +5.9 (A), +6.0 at 10 ps (B)
     - 0
     - 0
     - 15,758 (A), 15,832 (B)
   * - r10 clock insertion and skew at registers and SRAM pins
     - 4f6e199 layout
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11 release 1.0, both revisions from a clean checkout with the release bars
     - 2249ece
     - sign-off --release, PASS (A and B)
     - +39.6
     - 0
     - +5.9 (A), +6.0 at 10 ps (B)
     - 0
     - 0
     - 15,758 (A), 15,832 (B)
   * - r12 C-stepping ECO on the routed B-stepping
     - 03fa872
     - GDS
     - +15.8 (router)
     - 0
     - +9.6 at 10 ps (router)
     - 0
     - 0
     - 15,846
   * - r13 C-stepping signed off
     - 03fa872
     - sign-off, PASS
     - +34.5
     - 0
     - +4.8 at 10 ps
     - 0
     - 0
     - 15,846
   * - r14 release 1.1, three revisions from a clean checkout with the release bars
     - df3db2a
     - sign-off --release, PASS (A, B and C)
     - +39.6 (A, B), +34.5 (C)
     - 0
     - +5.9 (A), +6.0 at 10 ps (B), +4.8 at 10 ps (C)
     - 0
     - 0
     - 15,758 (A), 15,832 (B), 15,846 (C)
   * - r15 speed grade: first placement at 0.909 ns, closure plan
     - eaf490f
     - tree stage, global route (scratch)
     - +12.2 (tree), +11.0 (global route)
     - 0
     - +5.1 at 10 ps (tree)
     - 0
     -
     - 17,264 (tree)
   * - r16 speed grade routed; pins taken from the released layout
     - 09cd324
     - GDS
     - +8.7 (router)
     - 0
     - +9.6 at 10 ps (router)
     - 0
     - 0
     - 17,283
   * - r17 speed grade signed off after a clock-net transition ECO
     - 935327e
     - sign-off, FAIL (transition), then PASS
     - +13.1
     - 0
     - +9.4 at 10 ps
     - 0
     - 0
     - 17,096
   * - r18 release 1.2, the speed grade and three revisions from a clean checkout with the release bars
     - a288b76
     - sign-off --release, PASS (A, B, C and the speed grade)
     - +39.6 (A, B), +34.5 (C), +13.1 (speed grade)
     - 0
     - +5.9 (A), +6.0, +4.8 and +9.4 at 10 ps (B, C, speed grade)
     - 0
     - 0
     - 15,758 (A), 15,832 (B), 15,846 (C), 17,096 (speed grade)
   * - r19 D-stepping power plan: the C-stepping's power by kind and unit, SRAM accesses counted on the workload
     - 882f29d
     - power analysis (sign-off command, power only)
     -
     -
     -
     -
     -
     -
   * - r20 D-stepping: first layout, signed off without a closure round
     - 74e4618
     - sign-off, PASS
     - +17.2
     - 0
     - +9.4 at 10 ps
     - 0
     - 0
     - 16,995
   * - r21 release 1.3, make signoff as one target from a clean checkout with the release bars
     - d21e0e0
     - sign-off --release, PASS (A, B, C, the speed grade and D)
     - +39.6 (A, B), +34.5 (C), +13.1 (speed grade), +17.2 (D)
     - 0
     - +5.9 (A), +6.0, +4.8, +9.4 and +9.4 at 10 ps (B, C, speed grade, D)
     - 0
     - 0
     - 15,758 (A), 15,832 (B), 15,846 (C), 17,096 (speed grade), 16,995 (D)
   * - r22 E-stepping base with spares: plan's mix, then 22 cells a cluster and slack kept for the metal revision
     - fe8ef1c
     - sign-off, PASS
     - +19.5
     - 0
     - +6.5 at 10 ps
     - 0
     - 0
     - 17,084
   * - r23 E1 metal revision on spares, M1 to M4 only, seven rounds
     - c489371
     - sign-off, PASS
     - +19.5
     - 0
     - +6.5 at 10 ps
     - 0
     - 0
     - 17,084 (the base's cells; 0 added)
   * - r24 release 1.4, make signoff over all seven levels from a clean checkout with the release bars
     - ee75f7e
     - sign-off --release, PASS (all seven levels); the target exited 1 on one proof's time-out
     - +39.6 (A, B), +34.5 (C), +13.1 (speed grade), +17.2 (D), +19.5 (E0, E1)
     - 0
     - +5.9 (A), +6.0, +4.8, +9.4, +9.4, +6.5 and +6.5 at 10 ps (B, C, speed grade, D, E0, E1)
     - 0
     - 0
     - 15,758 (A), 15,832 (B), 15,846 (C), 17,096 (speed grade), 16,995 (D), 17,084 (E0, E1)
   * - r25 area of each unit, E1 sources synthesized with the hierarchy kept
     - 001af17
     - synthesis
     -
     -
     -
     -
     -
     - 13,018 (units added up, macros out)
   * - r26 compact derivative: outline, channels, pins spread in order, first routed layout
     - f849d89
     - detailed route, sign-off --only slack, electrical, clocks: PASS
     - +15.7
     - 0
     - +6.4 at 10 ps
     - 0
     - 0
     - 15,635 (goal 14,800)
   * - r27 derivative placed without the placer's own repair
     - 2357885
     - detailed route (our estimate)
     - +17.7
     - 0
     - +8.1
     - 0
     - 0
     - 14,378
   * - r28 compact derivative signed off in the working build, lockstep, engine comparisons and proofs
     - e9ca5aa
     - sign-off, PASS
     - +24.2
     - 0
     - +8.3 at 10 ps
     - 0
     - 0
     - 14,378 (die 38,757 um2)
   * - r29 A-stepping on the mended sources with the released pins, signed off
     - 188ec08
     - sign-off, PASS
     - +16.4
     - 0
     - +5.9
     - 0
     - 0
     - 15,497
   * - r29 B-stepping ECO on it, signed off
     - 188ec08
     - sign-off, PASS
     - +16.4
     - 0
     - +9.1 at 10 ps
     - 0
     - 0
     - 15,574
   * - r29 compact derivative on the mended sources, signed off
     - 188ec08
     - sign-off, FAIL (electrical: slew)
     - +35.5
     - 0
     - +7.9 at 10 ps
     - 0
     - 0
     - 14,348 (die 38,757 um2)
   * - r29 E-stepping metal revision on the new base
     - 188ec08
     - sign-off, FAIL (electrical, slack, equiv), stopped
     - -1.8
     -
     -
     - 0
     - 4 open ends
     -
   * - r30 C-stepping ECO on the new base, signed off
     - 50e6ca2
     - sign-off, PASS
     - +16.4
     - 0
     - +9.0 at 10 ps
     - 0
     - 0
     - 15,589
   * - r30 speed grade laid out again, signed off
     - 9713340
     - sign-off, PASS
     - +15.0
     - 0
     - +5.8 at 10 ps
     - 0
     - 0
     - 17,051
   * - r30 D-stepping on the mended sources, signed off
     - 9822fa3
     - sign-off, PASS
     - +12.7
     - 0
     - +6.3 at 10 ps
     - 0
     - 0
     - 16,639
   * - r30 E-stepping base on the mended sources, signed off
     - 9822fa3
     - sign-off, PASS
     - +17.1
     - 0
     - +6.3 at 10 ps
     - 0
     - 0
     - 16,822
   * - r30 E-stepping metal revision with the carry copies and loop buffers, signed off
     - 60336e7
     - sign-off, PASS
     - +2.4
     - 0
     - +6.3 at 10 ps
     - 0
     - 0 (4 open ends of a kept stub)
     - 16,822
   * - r30 compact derivative with its transition ECO, signed off
     - 3f7d41b
     - sign-off, PASS
     - +35.5
     - 0
     - +7.9 at 10 ps
     - 0
     - 0
     - 14,360 (die 38,757 um2)
   * - r31 metal revision's netlist against its patched RTL
     - b25fe54
     - netlist proof, EQUIVALENT in 279 s
     -
     -
     -
     -
     -
     -
   * - r32 ``make signoff`` over the eight levels from a clean checkout
     - bfbc1e6
     - sign-off, eight PASS with the release bars; target failed on the engine proofs
     - as r29 and r30
     - 0
     - as r29 and r30
     - 0
     - as r29 and r30
     - as r29 and r30 (layouts byte-identical)
