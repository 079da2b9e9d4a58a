# Setup and hold of the paths that the E1 metal revision changes, on a routed DEF

source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries {slow fast}
read_def $::env(ECO_PATHS_DEF)
read_modes
source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules

# endpoint groups: the lanes' rate loops, the fit's and the table's weight bit 3, the head copy,
# and the spare flip-flops that the revision uses
set groups [dict create \
  rate [get_pins {g_lane[*].u_lane.rate[*]$_DFFE_PP_/D}] \
  fit_weight [get_pins {u_fit.w_cb[3]$_DFFE_PP_/D}] \
  table_weight [get_pins {u_sequencer.table_w_cb[*][3]$_DFFE_PP_/D}] \
  head_weight [get_pins {u_sequencer.head_w_cb[3]$_DFF_P_/D}]]
set spares {}
set stream [open $::env(ECO_SPARE_TABLE)]
foreach line [split [read $stream] \n] {
  lassign [split $line \t] spare master function
  if {[string match SDF* $master]} {
    lappend spares $spare/D
  }
}
close $stream
dict set groups spare_flops [get_pins $spares]

proc worst_slack_of {pins path} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$path]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "paths: no $path slack on [llength $pins] pins"
  }
  return [format %.1f $worst]
}

set report [open $::env(ECO_PATHS_REPORT) w]
puts $report "group\tendpoints\tsetup_ps\thold_ps"
dict for {group pins} $groups {
  set setup [worst_slack_of $pins max]
  set hold [worst_slack_of $pins min]
  puts $report "$group\t[llength $pins]\t$setup\t$hold"
  puts "paths: $group, [llength $pins] endpoints, setup $setup, hold $hold"
}
close $report

report_checks -path_delay max -to [dict get $groups rate] -format full_clock_expanded
report_checks -path_delay min -to [dict get $groups rate] -format full_clock_expanded
report_checks -path_delay max -to [dict get $groups spare_flops] -format full_clock_expanded
report_checks -path_delay min -to [dict get $groups spare_flops] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
