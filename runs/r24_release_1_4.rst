Run 24: release 1.4, ``make signoff`` over all seven levels from a clean checkout
=================================================================================

Release 1.4 is commit ee75f7e. A fresh clone of it (``git clone``, build/ linked to an empty cache folder, HOME empty, the lock beside the checkout) ran the whole sign-off as one target, started at 20:57 UTC, three minutes into a session:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

Make ran the target's three chains side by side (doc/design_review.rst, row 28): the builds of the seven levels one after the other, the seven sign-off runs one at a time, each as soon as its level was built, and the own checks with the netlist proofs once every level was built; the drop estimates came last. One job failed, and make exited 2. Nothing else heavy ran on the machine, but for one scratch run of the C-stepping's proof at the lowest priority, stopped after 7 minutes, while the base's and the metal revision's own checks ran.

::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff-checks-c did not pass
    rc=2 seconds=19539 end Fri Dec 25 02:19:59 UTC 2026

All seven sign-off runs passed, with the record check of each within its figures in runs/signoff.csv, and so did every build and every own check. The target failed on one job: the C-stepping's netlist proof (``make c-equiv``) ended INCONCLUSIVE when its search reached the 600 s wall-clock budget, with 923 compare points undecided, while the B-stepping's sign-off run took most of the machine (the checker's lines are in tools/log_excerpts.rst). A time-out is no pass, so the job failed. Run again in the same checkout after the last sign-off run, with only a drop estimate beside it on one core, the same proof on the same inputs gave EQUIVALENT, with its search at work for over 360 s and the whole job taking 433 s at a peak of 3.2 GB, and exit status 0.

The other three proofs passed within the target beside sign-off runs: the speed grade's and the D-stepping's (EQUIVALENT in under two minutes each) and the metal revision's (EQUIVALENT within its 1200 s budget). The release 1.3 run had the C-stepping's search at work for over 360 s too (run r21), so its 600 s budget had little margin at any time. After this run, make signoff runs the four proofs after the last sign-off run, one at a time with nothing beside them, and the C-stepping's proof has a budget of 1200 s (doc/design_review.rst, row 31). That changed target has not been run whole.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - builds of all seven layouts, one after the other
     - 47 min (20:57 to 21:44): A 6 min 10 s, B 1 min 40 s, C 3 min 28 s, speed grade 14 min 51 s, D 11 min 45 s, E0 6 min 26 s, E1 2 min 36 s
   * - seven sign-off runs, one at a time
     - 41, 40, 36, 31, 31, 37 and 38 min for ccp, ccp_b, ccp_c, ccp_fast, ccp_d, ccp_e0 and ccp_e1 (4 h 15 min, 21:03 to 01:18), 13.1 to 19.7 GB at the peak
   * - own checks and proofs of all seven, beside the sign-off runs
     - 65 min (21:44 to 22:49): 6, 7, 10, 9, 8, 10 and 15 min, 1.8 to 3.5 GB
   * - drop estimates, 21 runs
     - 62 min (01:18 to 02:20), 15 runs (three SRAM figures on each of C, the speed grade, D, E0 and E1)
   * - whole target
     - 5 h 22 min 51 s (19,371 s by the timer of the make), exit 2
   * - the C-stepping's proof again, alone, after the sign-off runs
     - 7 min 13 s (01:33 to 01:40), EQUIVALENT


The routed DEFs in the clone equal those of the working build: SHA-1 8c70cab6 (A), 09799936 (B), 15954898 (C), 96d53289 (speed grade) and 9ed37a10 (D-stepping), as in run r21, and b9fc2b8e (E0) and b8fc7c6c (E1), the layouts of runs r22 and r23.

The sign-off figures, as read from each run's report, equal those of the README, of doc/releases.rst and of runs r21 to r23:

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power_mw
     - synth_cells
     - cell area (um2)
   * - ccp
     - +39.6
     - +5.9
     - 111.05
     - 92,981
     - 15,758
   * - ccp_b
     - +39.6
     - +6.0
     - 111.09
     - 92,981
     - 15,832
   * - ccp_c
     - +34.5
     - +4.8
     - 111.09
     - 93,125
     - 15,846
   * - ccp_fast
     - +13.1
     - +9.4
     - 124.6
     - 98,902
     - 17,096
   * - ccp_d
     - +17.2
     - +9.4
     - 84.26
     - 97,621
     - 16,995
   * - ccp_e0
     - +19.5
     - +6.5
     - 84.12
     - 97,621
     - 17,084
   * - ccp_e1
     - +19.5
     - +6.5
     - 84.13
     - 97,704
     - 17,084

The own checks of the E-stepping gave the figures of runs r22 and r23: 76 clusters of 22 cells with the largest distance 14.9 um, the spare check failing on its two faulty layouts, 16 chains of 79 to 1,010 flip-flops shifting, SLVT 3.73%, the tap check (64 taps and moved pins, the two swapped inputs moved on _134093_/A and _134101_/A), only M2 to M4 and V1 to V3 changed, and the changed paths' setup and hold as in run r23 (rate loop +67.0 ps, fit weight bit 3 +29.7 ps, spare flip-flops +198.3 ps, hold 23.0 ps or more).


The worst paths of both E-stepping levels are the same, from the slack check's report: setup at SS +19.5 ps, g_lane[2].u_lane.magnitude[204] to g_lane[2].u_lane.error[14]; hold at FF (10 ps uncertainty) +6.5 ps, a scan path, g_lane[1].u_lane.square_high[18] to the SI pin of g_lane[1].u_lane.distortion[8].
