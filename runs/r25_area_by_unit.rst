Run 25: the area of each unit, before the compact derivative's RTL
==================================================================

The E1 sources (the E-stepping metal revision's patched RTL) were synthesized with the hierarchy kept (``make area-e1``, 8 threads, 31 s) to find where the derivative's area can come from. The flat synthesis of the same sources gives 95,793 cells and 22,710 um2 with the macros. Kept apart, the units give 96,985 standard cells and 13,018 um2 without the 14 macros:

::

    unit                  cells   registers  area_um2
    ccp_column_transform  29501   3184       3776.1
    ccp_lane              23822   4035       3303.1
    ccp_row_transform     17762   1689       2261.1
    ccp_coef_select       7439    1986       1082.1
    ccp_sequencer         5622    1498       811.2
    ccp_fit               4211    394        550.5
    ccp_ingest            3410    976        499.9
    ccp_decide            2432    290        313.1
    ccp_sram              1662    824        280.0
    total                 96985   15095      13018.4

The four dot products take 3,575 um2 of the engines' 6,037 (735 and 728 um2 in the row engine, 1,014 and 1,097 um2 in the column engine), so halving the even product's taps was worth about 780 um2 before the cost of forming its operands. Registers are 15,095 of the cells, and scan swaps each DFFHQNx1 (1.08 um wide) for an SDFHx1 (1.35 um), which adds about 1,100 um2 between synthesis and placement whatever the RTL.

The estimates in the specification's area table (11,250 um2 in all) came from these figures: the engines' product arrays, the coefficient select and sequencer scaled to the plan's cell estimates, and a few per cent from widths elsewhere. They showed about 1,770 um2 at synthesis, or 2,000 um2 at placement at the base's ratio of 1.128, just at the plan's bar.
