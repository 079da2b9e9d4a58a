Run 19: the D-stepping's power plan, from the C-stepping's power report and the bench's access counts
=======================================================================================================

Before the RTL change we took the C-stepping's power analysis apart and counted each SRAM's accesses on the same workload. The analysis is the sign-off command's power check on the released C-stepping (``signoff run signoff/ccp_c.toml --only power``, working build at commit 882f29d, DEF 15954898 as in runs r14 and r18). It gave the figure of run r14 again:

::

    PASS  power        4 of 4 items passed, 829 s
    figures: power_mw=111.09
    workload_ns 20470.5, clock_power_mw 7.80, sequential_power_mw 18.18,
    combinational_power_mw 17.26, macro_power_mw 67.85, leakage_power_mw 1.92

Power by kind
-------------

``scripts/power_table.py`` sums power/instances.tsv by kind and by unit, with each SRAM at its Liberty figure plus the 2.0 mW that the limits add, as power_mw counts it. These figures rest on the macro's typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - added (mW)
     - total (mW)
   * - SRAMs
     - 14
     - 37.74
     - 0.30
     - 1.81
     - 28.00
     - 67.85
   * - registers
     - 15,080
     - 17.28
     - 0.86
     - 0.04
     -
     - 18.18
   * - logic (fillers and taps included)
     - 521,176
     - 6.58
     - 10.60
     - 0.08
     -
     - 17.26
   * - clock buffers
     - 548
     - 2.79
     - 5.00
     - 0.00
     -
     - 7.79
   * - clock gates
     - 7
     - 0.01
     - 0.01
     - 0.00
     -
     - 0.01

Each SRAM's internal power is 2.694 to 2.702 mW. Its Liberty charges 1.345 pJ on each edge of the clock pin, 2.69 mW at 1.0 GHz, so the reads and writes themselves add at most 12 uW a macro: nearly all of the 37.74 mW is clock-pin energy, paid in every cycle. By unit, the coefficient SRAMs take 29.09 mW, the residual SRAMs 28.99 mW and the transpose SRAMs 9.77 mW. The tree, repair and scan buffers at the top level take 25.05 mW, the three lanes 4.43 mW, the column transform 4.09 mW and the row transform 2.46 mW. The 14 wrappers' read-capture registers take 1.38 mW in all, so a gate of their own would save about 1 mW at best, and they stay on the free clock.

Accesses on the workload
------------------------

``tests/sram_access_count.sv`` is bound into every ccp_sram and into ccp from outside, and counts each SRAM's writes and reads and the coefficient rounds by the components they score. It ran with the C-stepping's RTL and bench (``+test=workload``, 1.0 ns), which passed with 1,492 cycles a block. The run is 20,470 cycles long, the same as the power analysis's workload_ns, for 12 blocks of 32x32.

.. list-table::
   :header-rows: 1

   * - SRAM
     - writes
     - reads
     - duty on the run
     - duty in a 1,492-cycle block period
     - plan's estimate
   * - residual, each of 6
     - 1,536
     - 1,536
     - 15.0%
     - 17.2%
     - 17%
   * - transpose, each of 2
     - 4,608
     - 9,216
     - 67.5%
     - 77.2%
     - 51%
   * - coefficient Y, each of 2
     - 1,536
     - 4,096
     - 27.5%
     - 31.4%
     - 26 to 34%
   * - coefficient Cb and Cr, each of 4
     - 1,536
     - 2,560
     - 20.0%
     - 22.9%
     - 26 to 34%

The residual and coefficient duties fall where the plan put them. The transpose macros see 768 reads of each component a block, not 256: the column pass reads every entry of the row pass twice. Their duty is therefore 77% of a block period rather than 51%, but the average over the 14 macros is still 25.7% on the run, against the plan's 29%.

The sequencer handed the coefficient select 32 rounds, all of 32x32: 12 that score Cb alone, 12 that score Cr alone and 8 that score both. Each Cb macro was read 2,560 times, which is 256 reads in each of the 20 rounds that score Cb, split between ping and pong, and likewise for Cr. So the C-stepping's select already reads a chroma macro only in rounds in which a lane scores that component (its round_need_cb and round_need_cr qualify the reads), and the D-stepping needs no change there. The luma macros are read in all 32 rounds, since every candidate is scored against luma.

Saving
------

Gating each SRAM's clock to the cycles with an access leaves 2.69 mW times the duty of clock-pin power in each macro. On the counted duties the 14 macros' internal power falls from 37.74 mW to 9.77 mW, a saving of 27.97 mW. The plan predicts about 83 mW for the D-stepping, against the goal of 94 mW, before the cost of the 14 clock gates and any difference that a new synthesis and layout brings to the registers, logic and tree. The same estimate holds the goal up to an average duty of about 55%.
