# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

load_stage place 1 {slow fast}
use_setup_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's average
# of 51 ohm/um, which would build a tree for wires far slower than ours.
set_wire_rc -clock -layer $clock_wire_layer

# scan enable tree
estimate_parasitics -placement
repair_design_all_ports

# The tree builder would give the SRAMs a tree of their own and clock them
# well before their registers. Their clock pins are taken off the clock for
# the build, and each then gets a buffer of its own beside the leaf buffer of
# its capture registers, on the same parent net, so that it sits at the same
# depth. Hung on the leaf net itself, the pin's load slowed the edge to 220 ps.
#
# Where an SRAM's clock comes through a clock gate of its own (the D-stepping),
# the gate is that driver: its clock input is taken off too, and it is hung in
# the buffer's place, with the gated net on the macro's pin.
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set macro_gates [dict create]
foreach inst [macros] {
  set gate [macro_clock_gate $inst]
  if {$gate ne ""} {
    dict set macro_gates [$inst getName] [list $gate [[$inst findITerm clk] getNet]]
    [$gate findITerm CLK] disconnect
  }
  [$inst findITerm clk] disconnect
}

build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

# leaf nets of the capture registers, by wrapper
set leaves [dict create]
foreach flop [flops] {
  if {[regexp {^(.*)[./]rdata} [string trimleft [$flop getName] \\] all wrapper]} {
    dict lappend leaves $wrapper [[$flop findITerm CLK] getNet]
  }
}

foreach inst [macros] {
  regsub {[./]u_macro$} [string trimleft [$inst getName] \\] {} wrapper
  if {![dict exists $leaves $wrapper]} {
    error "cts: no capture registers found for [$inst getName]"
  }
  set count [dict create]
  foreach leaf [dict get $leaves $wrapper] {
    dict incr count $leaf
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set leaf_buffer [[driver_of $leaf] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # beside the clock pin, outside the halo
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [um [expr {$macro_halo + 1.0}]]}]
  } else {
    set x [expr {[$macro_box xMax] + [um [expr {$macro_halo + 0.5}]]}]
  }
  if {[dict exists $macro_gates [$inst getName]]} {
    lassign [dict get $macro_gates [$inst getName]] gate net
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate_cell]
    if {$x < [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] - [um [expr {$macro_halo + 0.5}]] - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $net setSigType CLOCK
    [$gate findITerm CLK] connect $parent
    $pin connect $net
    puts "cts: [$inst getName] clock from gate [$gate getName] ([[$gate getMaster] getName]) on [$parent getName]"
    continue
  }
  # The buffer and its net must not share a name: netlist readers refuse that.
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${wrapper}_macro_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${wrapper}_macro_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [$inst getName] clock from [$buffer getName] ([[$buffer getMaster] getName]) on [$parent getName]"
}
global_connect

# In shift mode the tester clocks both domains from one edge, and scan_en and
# the resets reach registers of both. The rclk tree (two levels) would then be
# some 200 ps ahead of clk's, which fails hold and removal from those inputs,
# so a delay line at its root brings it to the insertion delay of clk.
set ::clock_tree_built 1
estimate_parasitics -placement
set clk_latency [mean_clock_arrival clk slow]
set rclk_root [[$block findBTerm rclk] getNet]
set added 0
while {[mean_clock_arrival rclk slow] < $clk_latency - $clock_delay_step && $added < 40} {
  insert_buffer -buffer_cell $clock_delay_cell -net [$rclk_root getName] -buffer_name rclk_delay
  incr added
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on rclk, mean arrival %.1f ps against %.1f ps on clk" \
  $added [mean_clock_arrival rclk slow] $clk_latency]
detailed_placement

# Port budgets count from the mean arrival at the registers, which now
# follows the tree, so the constraints are read again.
estimate_parasitics -placement
read_modes
use_setup_cells
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
even_clock_tree $clock_max_skew
report_clock_skew
report_clock_skew -hold

# repair at both corners
in_every_mode {set_max_transition $max_transition_repair [current_design]}
repair_design_all_ports
repair_timing -setup -setup_margin $setup_margin
use_hold_cells
repair_timing -hold -hold_margin $hold_margin
use_setup_cells
hold_buffers_to_rvt
if {[info exists clock_slew_target]} {
  estimate_parasitics -placement
  mend_clock_slews $clock_slew_target
}
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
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
save_stage cts
