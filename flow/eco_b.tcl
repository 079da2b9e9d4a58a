# B-stepping ECO on the routed base: hold and transition repair with added or resized cells

source [file join [file dirname [info script]] lib.tcl]

set eco_dir $::env(PNR_ECO_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
load_stage final 0 {slow fast}
read_modes
source $platform_dir/setRC.tcl
use_setup_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# B-stepping limits
in_every_mode {
  set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
  set_max_transition $eco_max_transition [current_design]
}

# The netlist may only grow by buffers and change cell sizes, so that it stays
# equivalent gate for gate outside the new cells.
keep_logic

# base placement
set base [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$master getType] eq "CORE"} {
    dict set base [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
}

# Frozen: the clock network from the clock ports to the register pins, the
# registers themselves (their clock pins load the tree) and the macros.
proc freeze_clock_network {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
      if {![$iterm isInputSignal] || ([$master isSequential] && !$gate) || [$master isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict size $seen]
}
foreach port {clk rclk} {
  puts "eco: [freeze_clock_network $port] clock nets of $port frozen"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

# timing of the base under the B-stepping limits
remove_fillers
extract_for_timing $platform_dir/rcx_patterns.rules
puts "eco: base under the B-stepping limits"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $eco_dir/base_slew.rpt
report_tns

# repair
global_route -start_incremental
repair_design
use_hold_cells
repair_hold_in_place $hold_margin
use_setup_cells
repair_setup_in_place

# Only new and resized cells are legalized: every other cell of the base is
# locked where it stands for the legalizer.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    incr changed
  } elseif {[dict exists $base $name] && [lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: $changed new or resized cells to legalize"
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose
global_route -end_incremental

# incremental route
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
check_routing_rules $eco_dir/route_drc.rpt
puts "drc: [routing_violations $eco_dir/route_drc.rpt] routing violations"

# record of the changes
set stream [open $eco_dir/changes.tsv w]
puts $stream "change\tinstance\tbase\tb_stepping"
set counts [dict create added 0 resized 0 moved 0 removed 0]
set placed [dict size $base]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  if {![dict exists $base $name]} {
    puts $stream "added\t$name\t-\t[$master getName] $location"
    dict incr counts added
    continue
  }
  lassign [dict get $base $name] old_master x y
  if {$old_master ne [$master getName]} {
    puts $stream "resized\t$name\t$old_master\t[$master getName]"
    dict incr counts resized
  }
  if {$location ne [list $x $y]} {
    puts $stream "moved\t$name\t$x $y\t$location"
    dict incr counts moved
  }
}
dict for {name record} $base {
  if {[$block findInst $name] eq "NULL"} {
    puts $stream "removed\t$name\t[lindex $record 0]\t-"
    dict incr counts removed
  }
}
close $stream
puts [format "eco: %d added, %d resized, %d moved (%.2f%% of %d placed cells), %d removed" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
  [expr {100.0 * [dict get $counts moved] / $placed}] $placed [dict get $counts removed]]
if {[dict get $counts removed] > 0 || [dict get $counts moved] > $eco_moved_share / 100.0 * $placed} {
  error "eco: the change goes beyond added and resized cells, or moves too many"
}

# fill and reports
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_routing_rules $eco_dir/final_drc.rpt
puts "drc: [routing_violations $eco_dir/final_drc.rpt] routing violations after fill"

extract_for_timing $platform_dir/rcx_patterns.rules
report_utilization
report_vt_share
report_hold_cells
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_chains $eco_dir/scan_chains.txt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
stream_gds $eco_dir/final.def $eco_dir/final.gds
