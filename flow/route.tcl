# Routing: global route, repair on its wires, detailed route, repair on extracted wires

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set ::clock_tree_built 1
load_stage cts 0 {slow fast}
read_modes
source $platform_dir/setRC.tcl
use_setup_cells
in_every_mode {set_max_transition $max_transition_repair [current_design]}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
use_extraction_rules $platform_dir/rcx_patterns.rules

# Global route. It stops on overflow, because the detailed router cannot
# mend a congested placement.
global_route -congestion_report_file $results_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
use_hold_cells
repair_timing -hold -hold_margin $hold_margin
use_setup_cells
hold_buffers_to_rvt
if {[info exists clock_slew_target]} {
  estimate_parasitics -global_routing
  mend_clock_slews $clock_slew_target
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route, after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_vt_share
report_hold_cells
save_stage global_route

# detailed route
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires. Setup and hold are repaired in one step here,
# so the buffers are those of hold, and setup repair sizes with what is left.
use_hold_cells
repair_extracted $setup_margin $hold_margin $platform_dir/rcx_patterns.rules
use_setup_cells

# checks
check_antennas
check_placement -verbose
check_routing_rules $results_dir/route_drc.rpt
puts "drc: [routing_violations $results_dir/route_drc.rpt] routing violations"

extract_for_timing $platform_dir/rcx_patterns.rules
report_utilization
report_design_area
report_vt_share
report_hold_cells
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_chains $results_dir/scan_chains.txt
save_stage route
