Run 32: ``make signoff`` over all eight levels from a clean checkout
===================================================================

A fresh clone of commit bfbc1e6 (``git clone``, build/ linked to an empty cache folder, HOME empty, the lock beside the checkout) ran the whole sign-off as one target with the release bars, started at 06:03 UTC, one minute into a session, with nothing else heavy on the machine but the CI run below, which ran beside the drop estimates (10:27 to 10:39):

::

    make -j2 signoff SIGNOFF_FLAGS=--release

Commit bfbc1e6 differs from the commits of runs r29 to r31 in documents alone. Make ran the builds of the eight levels one after the other, the eight sign-off runs one at a time, each as soon as its level was built, and the own checks beside them; then the netlist and unit proofs one at a time with nothing beside them, and the drop estimates last.

::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_e1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff-proof-compact-unit-equiv did not pass
    rc=2 seconds=19193 end Sat Dec 26 11:23:23 UTC 2026

Every build, every sign-off run with the release bars and every own check passed, and so did six of the seven proofs. The target failed on one job, as the README and tb/pending foresaw: ``make compact-unit-equiv``, whose proofs of the derivative's row and column engines against the released engines ended INCONCLUSIVE within their budgets (875 s of 900 s and 462 s of 480 s; no relation between the registers of the two engines was found), while both planted faults were found NOT-EQUIVALENT. The checker's lines are in tools/log_excerpts.rst. An undecided proof is no pass, so release 1.5 is not made.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - builds of all eight layouts, one after the other
     - 41 min 41 s (06:03 to 06:45): A 4 min 43 s, B 1 min 13 s, C 2 min 15 s, speed grade 10 min 41 s, D 8 min 50 s, E0 4 min 58 s, E1 1 min 57 s, derivative 7 min 3 s
   * - eight sign-off runs, one at a time
     - 31, 30, 29, 29, 25, 27, 26 and 27 min for ccp, ccp_b, ccp_c, ccp_fast, ccp_d, ccp_e0, ccp_e1 and ccp_compact (3 h 43 min, 06:08 to 09:52), 13.0 to 18.5 GB at the peak
   * - own checks of all eight, beside the sign-off runs
     - 58 min (06:45 to 07:43): 6 to 9 min each, 1.8 to 3.4 GB
   * - proofs, one at a time after the last sign-off run
     - 34 min (09:52 to 10:26): C-stepping 257 s, speed grade 45 s, D-stepping 41 s, metal revision 258 s, derivative 40 s, its lanes 32 s, all EQUIVALENT; the derivative's engines 1,391 s, failed (8.1 GB at the peak)
   * - drop estimates, 18 runs
     - 57 min (10:26 to 11:23), three SRAM figures on each of C, the speed grade, D, E0, E1 and the derivative, on VDD and VSS
   * - whole target
     - 5 h 19 min 53 s (19,193 s by the timer around the make), exit 2; at most 36.1 GB in use on the machine

The routed DEFs in the clone are byte-identical to those of the working build, which runs r29 and r30 signed off: SHA-1 8acd1ddf (A), 1f37d809 (B), b6e52cc4 (C), c72bb3ca (speed grade), af3906e5 (D-stepping), f35e97a4 (E0), 21bd659a (E1) and b34dea18 (derivative). Each figure that runs/signoff.csv records for the eight levels (16 or 17 a level) equals the clone's report at the digits the record keeps: among them setup +16.4 ps and hold +5.9 ps on the A-stepping, setup +2.4 ps on the metal revision and setup +35.5 ps and hold +7.9 ps on the derivative, as in runs r29 and r30.

The 36 drop estimates equal those of the working build line for line, among them 0.99% (VDD) on the C-stepping, 0.83% and 0.88% on the metal revision and 0.77% and 0.65% on the derivative with each SRAM at its power-analysis figure; they stay estimates, on the macro's typical-only view.

CI (.ci/run) from a fresh clone of commit 395c19d with an empty HOME, beside the drop estimates: passed in 11 min 54 s.

Not run: gate-level simulation with delays; the engine proofs with longer budgets, which ended INCONCLUSIVE at up to 3,600 s in run r31.
