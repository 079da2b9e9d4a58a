# Finish: fill, final database and DEF, GDS

source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
load_stage route

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires around them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_routing_rules $results_dir/final_drc.rpt
puts "drc: [routing_violations $results_dir/final_drc.rpt] routing violations after fill"

report_utilization
report_design_area
report_vt_share
report_hold_cells

write_chains $results_dir/scan_chains.txt
save_stage final

stream_gds $results_dir/final.def $results_dir/final.gds
