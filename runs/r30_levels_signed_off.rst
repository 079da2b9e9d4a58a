Run 30: every level signed off on the mended sources in the working build
=========================================================================

Run r29 left CI failing and four levels of the mended sources without a sign-off run, and two levels failing theirs. This run mends what those runs found and signs off each level again, one ``signoff run --record`` at a time (commits 9822fa3 to 6a92a7b).

CI's equivalence fault case
---------------------------

CI failed at ``make equiv-fault``: the case turns the netlist's first AND2 into an OR2, and on the new synthesis that gate feeds the selector's beat registers, where the proof ran out of its 600 s budget without an answer (tools/log_excerpts.rst).

The case now changes the AND2 that drives rp_ack (the register port's mask and acknowledge register), and the proof reports NOT-EQUIVALENT at rp_ack after 61 s; a port that no AND2 drives stops the case with an error.

Derivative: transition ECO
--------------------------

The derivative's run r29 failed electrical on 15 pins: ten on the net behind the test_mode port's buffer, which carried nine gates spread over the die, and five on the net of one of those gates, whose slow input slowed its output. The placement puts such gates behind a buffer of their own after repair_design, and case analysis holds test_mode constant in both modes, so no later repair sees the net. flow/eco_slew.tcl repairs the routed database to 90 ps with that case analysis lifted, with registers, macros, spare gates and clock nets frozen and every other cell locked: 171 buffers added, 7 cells resized, none moved, 0 routing violations, and the router's extraction reads setup +28.75 ps and hold +8.03 ps before and after. Sign-off, the own checks, the views, the drop estimate and the picture read its layout (build/compact/eco).

Speed grade: clock ECO target
-----------------------------

Laid out again with the placement's port buffers, the speed grade's clock ECO stopped: a net driven by the largest clock buffer read 80.1 ps against the stage's target of 80 ps. At the ratio of sign-off's reading to ours seen on a clock net (103.2 to 90.6 ps, run r17) the target is now 85 ps, about 96.8 ps by sign-off's extraction, and the stage resizes nothing.

C-stepping: frozen exceptions
-----------------------------

The C-stepping's first run failed frozen alone (28 passed):

::

    fail placement: 255 changes: _101261_ (removed), _101619_ (removed), _101620_ (removed), _101621_ (removed), _107609_ (removed) and 250 more
    fail listed: 239 frozen.except names that match no change: _102779_, _103467_, _103468_, _103469_, _104401_ and 234 more

The except list named the gates that the ECO removed on the synthesis of release 1.4. scripts/frozen_except.py writes it from the ECO's record (make c-frozen-except), and own-checks-c fails where the two differ; on the old list:

::

    frozen_except: FAIL, signoff/ccp_c.toml lists 239 removed gates, the record 255: 255 unlisted (such as _101261_, _101619_, _101620_), 239 that the ECO keeps (such as _102779_, _103467_, _103468_); make c-frozen-except writes the record's list

E-stepping metal revision
-------------------------

Run r29's equiv item found lane 0's rate bits 2 to 15 and lane 2's bits 3 to 15 differing between the routed revision and its netlist, and in its gatesim check seven of the E1 bench's ten runs failed on the routed revision, two passed and the latency run left no result, since that run was stopped. Both netlists were simulated on 1,024 random words with the spare flip-flops named as the patch's registers, and the first gates whose inputs matched and whose outputs did not were traced back from the differing registers: remap51961 and remap50470, majority gates that the base layout's repair had built for the carries of the adders _132045_ (lane 0) and _152101_ (lane 2). The revision rewires those adders' A pins to the new rate starts, and the majority gates kept the old signals (remap51961 behind the inverter remap50301). The pins table now names these two layout pins as rewire_copy rows, which the tap check holds to the synthesized pin's signal and the layout rewires with it; the netlist patch leaves them out. On the new layout the same simulation finds all 15,102 registers' next states equal. make e1-tap-check-faults gained a case whose two rewire_copy rows name other pins of their gates; the tap check fails on it (``tap_check: FAIL, 2 of 68 taps differ``) and passes on the real table.

With no buffer on the lanes' Rice loop, three of its nets (spare_5_6_dff1's bin output into a start mux of the next cluster, and the base's rate tap of lane 2, _020106_) were estimated at 113 to 117 ps at placement and read 0.104 to 0.131 ns at sign-off (``signoff run --only slack,electrical`` on the revision with the copies). Loop nets now take a spare buffer where a load reads over 90 ps at placement; the other nets keep their target of 60 ps. A blanket target of 45 ps was tried first: it took 112 spare buffers, left two loads without a free spare in reach, and the router left two violations on M2, so it was dropped. With the loop target the revision takes 67 spare buffers and routes with 0 violations beside four open ends of the one stub that it keeps above M4 (net40248). ``signoff run --only slack,electrical`` then passed: setup +2.4 ps into the fit's patched weight bit, worst slew 0.0991 ns. make e1-paths reads that path at -11.6 ps with the router's extraction, against the base's +164.1 ps.

Memory
------

A probe ``signoff run --only slack,electrical`` beside the speed grade's whole run took the machine to its limit, and the kernel stopped the speed grade's run after 399 s. The speed grade's run was made again after the others, alone. Each own check ran beside a sign-off run under a guard that stops it below 5 GB of free memory; the machine's memory in use peaked at 34,323 MiB with one sign-off run and one own check.

Sign-off
--------

``signoff run --record`` on each level, one at a time, on the layouts that make builds from the commits named above (the C-stepping's run again after its frozen exceptions were written, the speed grade's again after the kernel stopped its first run):

::

    SIGNOFF PASS ccp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccp_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccp_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccp_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccp_e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS (ps)
     - hold FF (ps, 10 ps uncertainty)
     - setup shift SS (ps)
     - cell area (um2)
     - power_mw
     - IR drop
     - wall time, memory of the largest process
   * - C-stepping (402 cells added, 255 removed, 0 moved)
     - +16.4
     - +9.0
     - +507
     - 15,589
     - 110.41
     - 0.99%
     - 21 min 48 s, 16.7 GB
   * - speed grade, 1.1 GHz
     - +15.0
     - +5.8
     - +426
     - 17,051
     - 124.32
     - 1.06%
     - 26 min 4 s, 19.4 GB
   * - D-stepping
     - +12.7
     - +6.3
     - +475
     - 16,639
     - 83.49
     - 1.04%
     - 24 min 59 s, 18.2 GB
   * - E-stepping base
     - +17.1
     - +6.3
     - +384
     - 16,822
     - 84.06
     - 0.88%
     - 25 min 52 s, 19.2 GB
   * - E-stepping metal revision (0 cells added, moved or resized; 149 spares taken)
     - +2.4
     - +6.3
     - +384
     - 16,822
     - 84.07
     - 0.88%
     - 23 min 15 s, 18.5 GB
   * - compact derivative, with its transition ECO
     - +35.5
     - +7.9
     - +575
     - 14,360
     - 77.41
     - 0.77%
     - 26 min 31 s, 15.7 GB

Every run printed FIGURE cycles_per_block 1,556, latency_4x4 75 and cycles_per_ctu 7,474, and wrote its figures to runs/signoff.csv. The own checks passed on the derivative's, the metal revision's, the C-stepping's, the speed grade's, the D-stepping's and the E-stepping base's final layouts (make own-checks-compact, -e1, -c, -fast, -d, -e0), each beside a sign-off run; those of the A- and B-steppings, whose layouts did not change, passed in run r29. make e1-paths, in the metal revision's own checks, reads its fit path at -11.6 ps with the router's extraction, a report and not a check, where sign-off reads +2.4 ps. The derivative's picture was drawn again from its ECO's layout.

Not run: ``make signoff`` as one target from a clean checkout, and so no release; the netlist proofs, whose netlists did not change (run r29); make compact-unit-equiv.

``make ir-estimates`` ran after the sign-off runs, alone (54 min 7 s): 36 estimates of static drop, each level's two rails with each SRAM at its workload figure plus the specification's, at the workload figure alone and at the specification's alone. With both, the worst rail reads 0.99% on the C-stepping, 1.06% on the speed grade, 1.04% on the D-stepping, 0.88% on both E-stepping levels and 0.77% on the derivative, against 3%; no estimate exceeds 1.06%.

CI (.ci/run) from a fresh clone of commit 6a92a7b, with an empty HOME and nothing else running, passed in 11 min 1 s (``test: all steps passed``; the machine's memory in use peaked at 13,880 MiB). The equivalence fault case reported NOT-EQUIVALENT at rp_ack there too. It passed again from a fresh clone of commit 203c452, after the last changes to the scripts, in 11 min 41 s (peak 13,593 MiB).

