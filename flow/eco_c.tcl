# C-stepping ECO on the routed B-stepping: the CCP_OFF register and the cones of the registers
# that it changes, taken from the synthesized netlist of the patched RTL

source [file join [file dirname [info script]] lib.tcl]

# The ECO's own paths meet hold with room at the edit, so repair only mends real misses: a margin
# just under zero keeps the repair from padding narrow endpoints all over the B-stepping.
set eco_c_hold_margin -0.01
set eco_c_repair_transition 90

set base_dir $::env(PNR_ECO_DIR)
set eco_dir $::env(ECO_C_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $base_dir/final.odb
set_dont_use $::dont_use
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

# The clock network, the registers and the macros stay as they are. They are marked so once the
# cone is in, since a marked net takes no new pin.
set clock_nets [dict create]
set clock_cells [dict create]
proc find_clock_network {port} {
  global clock_nets clock_cells
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net $port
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
      dict set clock_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach port {clk rclk} {
  find_clock_network $port
}
puts "eco: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells"

# the cone of the patched netlist, and the procedures that bring it in
source [file join [file dirname [info script]] eco_c_edit.tcl]

# Every gate of the B-stepping drives something, so the gates that the edit leaves without a
# load are exactly those of the old cones.
if {[llength [dead_gates]] > 0} {
  error "eco: [llength [dead_gates]] gates of the B-stepping drive nothing before the edit"
}

# The B-stepping's database keeps its marks: they are lifted for the edit and put back at the end.
set base_marks {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[$object isDoNotTouch]} {
    lappend base_marks $object
    $object setDoNotTouch 0
  }
}

remove_fillers
global_route -start_incremental

# The new register goes to the centre of the registers whose next state it changes. It is the
# scan twin of the nearest register on an ungated leaf of the clk tree, takes that register's
# clock leaf and scan enable, and goes into its chain just ahead of it.
set sum_x 0
set sum_y 0
set count 0
foreach register $registers {
  lassign $register name kind source
  if {$kind eq "changed"} {
    set box [[$block findInst $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]

proc ungated_clk_leaf {inst} {
  global clock_nets
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  if {$net eq "NULL" || ![dict exists $clock_nets $net] || [dict get $clock_nets $net] ne "clk"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set sibling NULL
set best 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![ungated_clk_leaf $inst]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
  if {$sibling eq "NULL" || $distance < $best} {
    set sibling $inst
    set best $distance
  }
}

set new_registers {}
foreach register $registers {
  lassign $register name kind source
  if {$kind ne "new"} {
    continue
  }
  set flop [odb::dbInst_create $block [$sibling getMaster] $name]
  lappend new_registers $flop
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set chain_net [[$sibling findITerm SI] getNet]
  [$sibling findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  touch $chain_net
  set output [odb::dbNet_create $block "eco_c_[string map {$ _ . _} $name]_qn"]
  [$flop findITerm QN] connect $output
  [$sibling findITerm SI] connect $output
  $flop setLocation $target_x $target_y
  $flop setPlacementStatus PLACED
  puts [format "eco: added %s at (%.1f, %.1f) um, ahead of %s in its scan chain, %.1f um away" $name \
    [expr {double($target_x) / [$block getDbUnitsPerMicron]}] [expr {double($target_y) / [$block getDbUnitsPerMicron]}] \
    [$sibling getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

set new_cells [eco_add_cone]
set removed [eco_remove_dead]

# New cells start at the mean of the cells they connect to, away from the clock nets, and are
# then legalized with every other cell locked.
proc neighbours_mean {inst placed} {
  global clock_nets
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
foreach flop $new_registers {
  dict set placed $flop [$flop getLocation]
}
set pending $new_cells
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set later {}
  set found [dict create]
  foreach inst $pending {
    set location [neighbours_mean $inst $placed]
    if {$location eq {}} {
      lappend later $inst
    } else {
      dict set found $inst $location
    }
  }
  dict for {inst location} $found {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed $inst $location
  }
  set pending $later
}
if {[llength $pending] > 0} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# Repair works on the ECO alone: the new cells and the nets that the edit touched or made.
# Every other net and cell of the B-stepping is marked, the clock network and the registers
# among them, so that nothing outside the change is resized, buffered or padded.
set eco_nets [dict create]
dict for {name net} $touched {
  dict set eco_nets $net 1
}
dict for {name net} $new_nets {
  dict set eco_nets $net 1
}
foreach flop $new_registers {
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      dict set eco_nets [$iterm getNet] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets $net] || [dict exists $clock_nets $net]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $status [$inst getName]] || [$master isSequential] || [$master isBlock]} {
    $inst setDoNotTouch 1
  }
}
set wires 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [dict size $touched] nets to route again, $wires of them with wires"
global_route -end_incremental
detailed_route -output_drc $eco_dir/edit_drc.rpt -verbose 1

# timing of the edited layout, then repair in place and a second incremental route
extract_for_timing $platform_dir/rcx_patterns.rules
puts "eco: edited layout"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_c*]] -format full_clock_expanded

# The ECO's nets are repaired to 90 ps, since the sign-off timer reads their slew up to 3%
# above the router's: at the limit of 100 ps, seven pins came out at 100.3 to 102.9 ps.
global_route -start_incremental
keep_logic
in_every_mode {
  set_max_transition $eco_c_repair_transition [current_design]
}
repair_design
use_hold_cells
repair_hold_in_place $eco_c_hold_margin
use_setup_cells
repair_setup_in_place

in_every_mode {
  set_max_transition $eco_max_transition [current_design]
}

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
puts $stream "change\tinstance\tb_stepping\tc_stepping"
set counts [dict create added 0 resized 0 moved 0 removed 0]
set placed_cells [dict size $base]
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
foreach record $removed {
  lassign $record name master
  puts $stream "removed\t$name\t$master\t-"
  dict incr counts removed
}
close $stream
puts [format "eco: %d added, %d resized, %d moved (%.2f%% of %d placed cells), %d removed" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
  [expr {100.0 * [dict get $counts moved] / $placed_cells}] $placed_cells [dict get $counts removed]]
if {[dict get $counts moved] > $eco_moved_share / 100.0 * $placed_cells} {
  error "eco: the change moves more than $eco_moved_share% of the placed cells"
}

# the B-stepping's marks back
foreach object [concat [$block getNets] [$block getInsts]] {
  $object setDoNotTouch 0
}
foreach object $base_marks {
  $object setDoNotTouch 1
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
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_chains $eco_dir/scan_chains.txt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
stream_gds $eco_dir/final.def $eco_dir/final.gds
