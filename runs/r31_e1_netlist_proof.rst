Run 31: the metal revision's netlist proved equal to its patched RTL
===================================================================

``make e1-equiv`` had ended INCONCLUSIVE in run r29 (977 s of its 1,200 s budget, and 1,107 s with the registers that no reset sets chosen after the reset). Both runs read the revision's netlist as it stood before commit dec83b7, whose luma-zero tap took a gate of another function: the netlist then differed from the patched RTL, and the proof ended without an answer rather than with a difference. The netlist was built again with the mended tap, and the proof was not run on it until this run.

On the current netlist (commit b25fe54, unchanged since dec83b7 but for the rewire_copy rows, which the netlist patch leaves out), alone on the machine at 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - hints read
     - verdict
     - wall time
     - peak memory
   * - ``make e1-equiv`` as committed before this run
     - the D-stepping's stages; the second set was not read, because its middle netlists carry the same names
     - EQUIVALENT
     - 229 s
     - 2.4 GB
   * - ``make e1-equiv`` with the second set's names prefixed (tools/tools.mk)
     - both sets
     - EQUIVALENT
     - 279 s
     - 2.5 GB

In both, the checker's note on the hints says that no ladder was completed within the budget (61,974 compare points not decided by them). With both sets read, a 3,600 s budget and 7 threads, the proof also gave EQUIVALENT (289 s, and 300 s with the unset registers chosen after the reset). The netlist of commit dec83b7's parent ended INCONCLUSIVE again at 930 s with both sets read, so the proof does not tell a wrong tap from an undecided one: only EQUIVALENT passes.

The same naming fix applies to the engine proofs of the derivative, whose column engine reads the released unit's stages beside its own. Each engine's proof against the released engine was run again with a 3,600 s budget, side by side at 7 and 8 threads: both ended INCONCLUSIVE, the row engine's when its search for a relation used up its share at 3,403 s (1,091 registers without a partner, no run found in which the designs part) and the column engine's at 2,894 s (at 480 s, the budget that make compact-unit-equiv gives it, it also ended INCONCLUSIVE with the released stages read). With the registers that no reset sets chosen after the reset and a 1,800 s budget, side by side at 7 threads each, both ended INCONCLUSIVE again (the row engine at 1,723 s, the column engine at 1,727 s). make compact-unit-equiv therefore still fails, and tb/pending keeps its row. The checker's lines of the proof with both sets read are in tools/log_excerpts.rst.

CI (.ci/run) from a fresh clone of commit 929250b with an empty HOME, alone on the machine, passed in 14 min 13 s.

Not run: the other proofs of ``make signoff``, whose netlists did not change since run r29; the sign-off runs, whose inputs did not change since run r30.
