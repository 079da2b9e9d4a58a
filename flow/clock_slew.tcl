# Clock-net transition target of the tree and routing stages. Our estimates and extraction
# read clock-net transitions below the sign-off's (90.6 ps against 103.2 ps on the net that
# failed in run r17), so a stepping may set clock_slew_target below the limit: each clock
# net whose slowest load reads over it takes the next larger driver of its kind, a clock
# buffer or a clock gate. Without the setting nothing changes.

proc clock_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $edge])}]
    }
  }
  return $worst
}

# A net that the largest clock buffer drives and still reads over the target is split: its
# loads over the target take a buffer of their own, one size down, which the legalizer
# places among them.
proc split_clock_net {net target} {
  set far {}
  set far_iterms {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $target} {
      lappend far $pin
      lappend far_iterms $iterm
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set name [$net getName]_split
  insert_buffer -load_pins $far -buffer_cell [lindex $::clock_buffers end-1] -buffer_name $name -net_name $name
  foreach iterm [[[lindex $far_iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "clock_slew: %s reads %.1f ps, %d of its loads moved to a new buffer" [$net getName] \
    [clock_net_worst_slew $net] [llength $far]]
}

proc mend_clock_slews {target} {
  set block [ord::get_db_block]
  set resized 0
  set split 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew [clock_net_worst_slew $net]
    if {$slew <= $target} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts [format "clock_slew: %s reads %.1f ps and has no driving cell" [$net getName] $slew]
      incr left
      continue
    }
    set master [[$driver getMaster] getName]
    set kinds [list $::clock_buffers $::clock_gate_cells]
    set larger ""
    foreach kind $kinds {
      set index [lsearch -exact $kind $master]
      if {$index >= 0 && $index < [llength $kind] - 1} {
        set larger [lindex $kind [expr {$index + 1}]]
      }
    }
    if {$larger eq "" && [lsearch -exact $::clock_buffers $master] >= 0} {
      split_clock_net $net $target
      incr split
      continue
    }
    if {$larger eq ""} {
      puts [format "clock_slew: %s reads %.1f ps, and its driver %s (%s) has no larger cell of its kind" \
        [$net getName] $slew [$driver getName] $master]
      incr left
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $larger]
    incr resized
    puts [format "clock_slew: %s reads %.1f ps, driver %s from %s to %s" [$net getName] $slew \
      [$driver getName] $master $larger]
  }
  puts [format "clock_slew: %d drivers resized and %d nets split for a target of %.1f ps, %d nets left over it" \
    $resized $split $target $left]
}

# clock gates by drive, for a gate that is its load's leaf driver
if {![info exists ::clock_gate_cells]} {
  set ::clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                          ICGx5_ASAP7_75t_L}
}
