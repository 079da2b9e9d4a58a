Run 21: release 1.3, ``make signoff`` as one target from a clean checkout
=========================================================================

Release 1.3 is commit d21e0e0. A fresh clone of it (``git clone``, build/ linked to an empty cache folder, HOME empty, the lock beside the checkout) ran the whole sign-off as one target, started at 01:08 UTC:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

Make built the A-stepping, the B- and C-stepping ECOs, the speed grade and the D-stepping (two builds side by side at most, 8 layout threads each), then ran the own checks of all five, the three netlist proofs, the five sign-off runs one at a time and the drop estimates. Nothing else heavy ran on the machine; a scratch reading of one net and the D-stepping's drop estimates ran in the working build at low priority during the first 15 minutes.

::

    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rc=0 seconds=16721 end Thu Dec 24 05:47:05 UTC 2026

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - builds of all five layouts
     - 19 min (01:08 to 01:27)
   * - own checks of all five (with the hand-off views and clock figures)
     - 37 min
   * - c-equiv, fast-equiv, d-equiv (each EQUIVALENT)
     - verdicts at 02:04, 02:05 and 02:06; the C-stepping's search was at work for over 6 minutes by its progress lines, so the 3 minutes once given here were the time between the verdicts, not the proofs' time (corrected after run r24)
   * - five sign-off runs, one at a time
     - 35, 39, 39, 36 and 35 min for ccp, ccp_b, ccp_c, ccp_fast and ccp_d (3 h 3 min, 02:06 to 05:10)
   * - drop estimates, 15 runs
     - 37 min (05:10 to 05:47)
   * - whole target
     - 4 h 38 min 41 s (16,721 s), exit 0

The routed DEFs in the clone equal those of the working build and, for the released revisions and the speed grade, those of run r18: SHA-1 8c70cab6 (A), 09799936 (B), 15954898 (C), 96d53289 (speed grade) and 9ed37a10 (D-stepping). Every own check passed: reset simulation, scan shift through all 16 chains, layout figures and clock figures on all five, special nets of B and C against the revision before, and the floorplan check of the speed grade and the D-stepping.

The sign-off figures equal the README's, as read from each run's report:

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power_mw
     - IR drop
     - synth_cells
   * - ccp
     - +39.6
     - +5.9
     - 111.05
     - 0.82%
     - 92,981
   * - ccp_b
     - +39.6
     - +6.0
     - 111.09
     - 0.82%
     - 92,981
   * - ccp_c
     - +34.5
     - +4.8
     - 111.09
     - 0.82%
     - 93,125
   * - ccp_fast
     - +13.1
     - +9.4
     - 124.6
     - 0.98%
     - 98,902
   * - ccp_d
     - +17.2
     - +9.4
     - 84.26
     - 0.71%
     - 97,621

The drop estimates in the clone gave the figures of the working build (C-stepping 0.77/0.82%, 0.68/0.77% and 0.65/0.74%; speed grade 0.94/0.98% and 0.89% on VDD at its Liberty figure; D-stepping as in run r20).

Not as the finding asked: the run started 2 h 13 min into a session, after the D-stepping's sign-off and the CI timing, not at the session's beginning.
