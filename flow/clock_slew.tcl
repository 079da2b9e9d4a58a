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

# A net that the largest clock buffer drives and still reads over the target hands its loads
# over the target to the sibling net, driven from the same parent, whose driver stands nearest
# to each. A buffer of their own would put them one level deeper than the registers' leaves.
proc hand_over_loads {net target} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set siblings {}
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $driver && [[$inst getMaster] getName] in $::clock_buffers} {
      lappend siblings $inst
    }
  }
  if {[llength $siblings] == 0} {
    puts [format "clock_slew: %s reads %.1f ps, and its driver has no sibling to take its loads" \
      [$net getName] [clock_net_worst_slew $net]]
    return 0
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $target} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach sibling $siblings {
      lassign [$sibling getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $sibling
        set nearest_distance $distance
      }
    }
    set target_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target_net
    puts "clock_slew: [[$iterm getInst] getName] moved from [$net getName] to [$target_net getName]"
    incr moved
  }
  return $moved
}

proc mend_clock_slews {target} {
  set block [ord::get_db_block]
  set resized 0
  set relieved 0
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
    if {$larger eq "" && [lsearch -exact $::clock_buffers $master] >= 0 && [hand_over_loads $net $target] > 0} {
      incr relieved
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
  puts [format "clock_slew: %d drivers resized and %d nets relieved of loads for a target of %.1f ps, %d nets left over it" \
    $resized $relieved $target $left]
}

# clock gates by drive, for a gate that is its load's leaf driver
if {![info exists ::clock_gate_cells]} {
  set ::clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                          ICGx5_ASAP7_75t_L}
}
