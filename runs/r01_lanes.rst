Run 01: first synthesis and the choice of LANES
===============================================

Commit a3beed1, synthesis at the slow corner with LVT cells (``make synth LANES=n``), bench figures from the twelve-run testbench built with the default LANES changed in a scratch copy of the top.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - standard-cell area (um2)
     - cycles_per_block
     - latency_4x4
     - cycles_per_ctu
   * - 2
     - 85,494
     - 13,673
     - 11,839
     - 1,792
     - 83
     - 9,037
   * - 3
     - 92,995
     - 15,079
     - 12,881
     - 1,492
     - 75
     - 7,474
   * - 4
     - 100,537
     - 16,485
     - 14,070
     - 1,620
     - 75
     - 8,082

The cell counts are synthesis's own, which include the 14 SRAM macros. The sign-off command counts the standard cells alone (92,981 for LANES = 3, its synth_cells) and, without buffers and ties, 92,411 (its logic_cells).

The rule is the nearest cell count to 50,000 among the values whose 4x4 latency is 80 cycles or less. LANES = 2 misses the latency by three cycles (its fourth candidate round), so it is out, and LANES = 3 is the nearer of the other two. It also meets all three budgets, which LANES = 4 does not: with four lanes a 32x32 block of eight candidates needs only two rounds, the transforms bind, and the two output reservations add stalls at block boundaries.

Every unit came out larger than the plan's estimate. The two transform engines are about 33,000 cells (plan 17,000): each has two 16-tap dot products of 17 x 8 bit products at about 6,000 cells each, and the column engine's double buffer of two columns of 32 samples. A lane is about 8,100 cells (plan 6,000), the select 7,300 (2,000) with its double-buffered sub-block store, and the sequencer 5,500 (1,500) with the 16-entry slot table. No logic was added or removed to move the count.

An earlier synthesis (98,575 cells) kept the dot product's loop variables as registers equal to their sums; declaring them automatic removed about 2,300 flip-flops (commit a3beed1).

The outline follows from the measured area: 12,881 um2 of cells before scan needs about 25,000 um2 of placeable area at 52%, so the core grows from the plan's 201 x 134 um to about 249 x 166 um.
