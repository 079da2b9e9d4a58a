# D-stepping: layout settings read after flow/settings.tcl. The die, macro placement, pins
# and power grid are those of the released C-stepping, so nothing of the floorplan is set here.

# Each SRAM's clock gate is its leaf clock driver, placed where the C-stepping's SRAM clock
# buffer stands and sized like the leaf buffers it stands beside.
set macro_clock_gate_cell ICGx4_ASAP7_75t_L

# Clock-net transition target of the tree and routing stages. Sign-off read 103.2 ps where
# our extraction read 90.6 ps on the same clock net (runs r16 and r17), 14% more; 80 ps here
# is 91 ps at that ratio, under the 100 ps limit.
set clock_slew_target 80
