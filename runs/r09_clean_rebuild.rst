Run 09: both revisions rebuilt and signed off from a clean checkout
====================================================================

``make signoff`` on commit 4f6e199, with build/ empty: synthesis, layout to GDS, the B-stepping ECO, the own checks of both revisions and ``signoff run`` on signoff/ccp.toml and signoff/ccp_b.toml, one after the other, layout at 8 threads; 47 minutes in all. Both verdicts are SIGNOFF PASS, and the record check of each matched the figures recorded in runs 07 and 08 (runs/signoff.csv), so the rebuild gave the same layout. Excerpt::

    PASS  slack        45 of 45 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ccp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the same build::

    xreset_sim: PASS on build_pnr_final, 5 control outputs known after reset
    layout_figures: slvt         3297 of 114969 cells SLVT = 2.87% (under 20%)  pass
    layout_figures: hold         2748 cells named hold*, 179.0 of 15758.2 um2 = 1.14% (under 10%)  pass
    layout_figures: slvt         3297 of 116238 cells SLVT = 2.84% (cap 28%)  pass
    layout_figures: hold         4017 cells named hold*, 252.9 of 15832.1 um2 = 1.60% (under 10%)  pass

The layout log's own count of hold cells (every RVT buffer and delay cell of the hold set, whatever inserted it) reads 1.73% for the A-stepping and 2.18% after the ECO; it is an upper bound of the figure above, and both are under the 10% limit.

CI (.ci/run) in a fresh clone of the same commit, with an empty HOME, passed in 13 minutes: ``test: all steps passed``.

A second ``make signoff`` in a fresh clone of commit 14cc56f, after the layout scripts' hooks and the clock figures of run r10 went in, took 53 minutes: both DEFs equal those above byte for byte, the own checks pass with the clock figures at both corners for both revisions, and both verdicts are SIGNOFF PASS with the record check matching (28 and 29 passed; the lock check is not applicable there, since a clone has no copy of the locked limits beside it to compare with)::

    SIGNOFF PASS ccp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
