# B-stepping, functional mode: the A-stepping's constraints with the reliability review's
# hold uncertainty of 10 ps and data-net transition of 100 ps

source [file join [file dirname [info script]] .. constraints func.sdc]

set_clock_uncertainty -hold 10 [get_clocks {clk rclk}]
set_max_transition 100 [current_design]
