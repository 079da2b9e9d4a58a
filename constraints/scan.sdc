# Scan pins

# A chain holds the registers of one clock domain, so its pins are timed against the clock
# of the registers that they reach. Before the chains are stitched no register is reached
# and clk is taken.
proc chain_clock {pins} {
    set rclk_registers [lmap cell [all_registers -clock rclk] {get_full_name $cell}]
    foreach cell $pins {
        if {[get_full_name $cell] in $rclk_registers} { return rclk }
    }
    return clk
}

set outside [dict create clk $clk_outside rclk $rclk_outside]

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -flat -only_cells -endpoints_only]]
    set_input_delay {*}[dict get $outside $clock] -max [dict get $scan_budget $clock] $port
    set_input_delay {*}[dict get $outside $clock] -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -flat -only_cells -startpoints_only]]
    set_output_delay {*}[dict get $outside $clock] -max [dict get $scan_budget $clock] $port
    set_output_delay {*}[dict get $outside $clock] -min 0 $port
}
