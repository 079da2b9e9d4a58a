# Clocks of the two domains, periods set by the mode

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 5 [get_clocks rclk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
