# E1 metal revision: the routed patch read back, checked and written as the revision's final views

source [file join [file dirname [info script]] lib.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_def $::env(ECO_ROUTED_DEF)
read_constraints

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_routing_rules $results_dir/final_drc.rpt
puts "drc: [routing_violations $results_dir/final_drc.rpt] routing violations after the metal revision"
report_vt_share
report_hold_cells

write_chains $results_dir/scan_chains.txt
save_stage final
stream_gds $results_dir/final.def $results_dir/final.gds
