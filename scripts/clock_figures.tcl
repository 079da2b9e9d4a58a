# Clock insertion delay and skew of a ccp netlist at its registers and at its
# SRAM clock pins, at one corner, from the netlist and SPEF of the hand-off views:
#   CLOCK_NETLIST=build/pnr/views/ccp.v CLOCK_SPEF=build/pnr/views/ccp_slow.spef \
#   CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow \
#     openroad -no_splash -exit scripts/clock_figures.tcl
# CLOCK_SPEF=none times ideal wires (the check's own small cases only).
#
# Arrivals are the rising edge's latest, without the analysis derates, which are
# a margin of timing and no property of the tree. Depth counts the cells from the
# clock port to a pin. The check: every clock pin of a register or SRAM is
# reached, and every SRAM clock pin sits at a depth that the registers of its
# clock also have, so the SRAMs hang on the register tree and not on a tree of
# their own. Any error, a missing input or an untraceable cell fails it.
# CLOCK_SRAM_GATES=1 (the D-stepping) also requires each SRAM clock pin to be driven by a
# clock gate of its own, and prints the setup and hold slack of each gate's enable at the
# corner (without the analysis derates, as the arrivals); a gate that misses either fails.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  set value [setting $name ""]
  if {$value eq ""} {
    error "$name is not set"
  }
  return $value
}

set failed {}
proc result {name passed text} {
  if {!$passed} {
    lappend ::failed $name
  }
  puts [format "clock_figures: %-14s %s  %s" $name $text [expr {$passed ? "pass" : "FAIL"}]]
}

# cells from the clock port to a net, through buffers, inverters and clock gates
proc net_depth {net} {
  set name [get_full_name $net]
  if {[dict exists $::depths $name]} {
    return [dict get $::depths $name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] == 0} {
      error "clock net $name has no driver"
    }
    set depth 0
  } elseif {[llength $drivers] > 1} {
    error "clock net $name has [llength $drivers] drivers"
  } else {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set through {}
    foreach pin $inputs {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set through $pin
      }
    }
    if {$through eq ""} {
      if {[llength $inputs] != 1} {
        error "clock net $name is driven by [get_full_name $cell] ([get_property $cell ref_name]), which is no buffer, inverter or clock gate"
      }
      set through [lindex $inputs 0]
    }
    set depth [expr {1 + [net_depth [get_nets -of_objects $through]]}]
  }
  dict set ::depths $name $depth
  return $depth
}

proc pin_depth {pin} {
  return [net_depth [get_nets -of_objects $pin]]
}

proc stats {values} {
  set low [lindex $values 0]
  set high $low
  set sum 0.0
  foreach value $values {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set sum [expr {$sum + $value}]
  }
  return [list $low [expr {$sum / [llength $values]}] $high]
}

if {[catch {
  set netlist [required CLOCK_NETLIST]
  set spef [required CLOCK_SPEF]
  set sdc [required CLOCK_SDC]
  set corner [required CLOCK_CORNER]
  if {$corner ni {slow fast}} {
    error "CLOCK_CORNER is slow or fast, not $corner"
  }
  foreach file [list $netlist $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {$spef ne "none" && ![file readable $spef]} {
    error "cannot read $spef"
  }

  # kit views, from the layout's settings
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  source [file join [file dirname [info script]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design [setting CLOCK_TOP ccp]

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne "none"} {
    read_spef $spef
  } else {
    puts "clock_figures: note           ideal wires (CLOCK_SPEF=none)"
  }
  unset_timing_derate

  set ::depths [dict create]
  set clocks 0
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    incr clocks
    set register_arrivals {}
    set register_depths {}
    set sram_pins {}
    set unreached {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend unreached [get_full_name $pin]
        continue
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
        lappend sram_pins [list [get_full_name $pin] $arrival [pin_depth $pin]]
      } else {
        lappend register_arrivals $arrival
        lappend register_depths [pin_depth $pin]
      }
    }
    result "$clock_name/reached" [expr {[llength $unreached] == 0}] \
      [format "%d register and SRAM clock pins unreached%s" [llength $unreached] \
        [expr {[llength $unreached] ? ", such as [lindex $unreached 0]" : ""}]]
    if {[llength $register_arrivals] == 0} {
      error "clock $clock_name reaches no register"
    }
    lassign [stats $register_arrivals] low mean high
    lassign [stats $register_depths] depth_low depth_mean depth_high
    puts [format "clock_figures: %-14s %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, depth %d to %d" \
      "$clock_name/registers" [llength $register_arrivals] $low $high $mean [expr {$high - $low}] \
      $depth_low $depth_high]
    if {[llength $sram_pins] == 0} {
      continue
    }
    set arrivals {}
    set off_tree {}
    foreach entry $sram_pins {
      lassign $entry name arrival depth
      lappend arrivals $arrival
      puts [format "clock_figures: %-14s %s insertion %.1f ps (%+.1f from the registers' mean), depth %d" \
        "$clock_name/sram" $name $arrival [expr {$arrival - $mean}] $depth]
      if {$depth < $depth_low || $depth > $depth_high} {
        lappend off_tree $name
      }
    }
    if {[setting CLOCK_SRAM_GATES 0]} {
      set ungated {}
      set missed {}
      foreach entry $sram_pins {
        set pin [get_pins [lindex $entry 0]]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set gate [get_cells -quiet -of_objects $drivers]
        if {[llength $drivers] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
          lappend ungated [lindex $entry 0]
          continue
        }
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        puts [format "clock_figures: %-14s %s (%s) enable setup %+.1f ps, hold %+.1f ps" \
          "$clock_name/sram_gate" [get_full_name $gate] [get_property $gate ref_name] $setup $hold]
        if {$setup < 0 || $hold < 0} {
          lappend missed [get_full_name $gate]
        }
      }
      result "$clock_name/sram_gates" [expr {[llength $ungated] == 0 && [llength $missed] == 0}] \
        [format "%d of %d SRAM clock pins without a clock gate of their own, %d gate enables missed%s" \
          [llength $ungated] [llength $sram_pins] [llength $missed] \
          [expr {[llength $ungated] ? ", such as [lindex $ungated 0]" : ""}]]
    }
    lassign [stats $arrivals] sram_low sram_mean sram_high
    puts [format "clock_figures: %-14s %d SRAM clock pins, insertion %.1f to %.1f ps, %+.1f to %+.1f ps from the registers' mean; skew over all %.1f ps" \
      "$clock_name/srams" [llength $sram_pins] $sram_low $sram_high [expr {$sram_low - $mean}] \
      [expr {$sram_high - $mean}] [expr {max($high, $sram_high) - min($low, $sram_low)}]]
    result "$clock_name/sram_tree" [expr {[llength $off_tree] == 0}] \
      [format "%d of %d SRAM clock pins at a depth that no register of %s has%s" [llength $off_tree] \
        [llength $sram_pins] $clock_name [expr {[llength $off_tree] ? ", such as [lindex $off_tree 0]" : ""}]]
  }
  if {$clocks == 0} {
    error "no clock with a source in $sdc"
  }
} message]} {
  puts "clock_figures: FAIL, $message"
  exit 1
}

if {[llength $failed]} {
  puts "clock_figures: FAIL, [join $failed {, }]"
  exit 1
}
puts "clock_figures: PASS"
exit 0
