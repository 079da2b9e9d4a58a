# Shared procedures of the layout flow

source [file join [file dirname [info script]] settings.tcl]

# A trial outline or setting, from a file outside the checkout
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

set results_dir $::env(PNR_DIR)
file mkdir $results_dir
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# Every stage after the floorplan starts from the database of the one before.
proc load_stage {stage {constraints 1}} {
  read_libraries
  read_db $::results_dir/$stage.odb
  if {$constraints} {
    read_constraints
  } else {
    set_dont_use $::dont_use
  }
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# The macro of wrapper instance NAME, whatever the hierarchy separator.
proc macro_of {name} {
  foreach inst [macros] {
    if {[regexp "^\\\\?[string map {. \\.} $name]\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  error "no $::macro_master instance under $name"
}

proc flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} {
      lappend found $inst
    }
  }
  return $found
}

proc report_vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
}

# Standard-cell area over core less macros and their halos.
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {$::macro_halo * $dbu}]
      set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
      set blocked [expr {$blocked + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    } elseif {[string match CORE* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {$core_area - $blocked}]
  puts [format "utilization: cells %.1f um2 over %.1f um2 (core %.1f less macros and halos %.1f) = %.1f%%" \
    $cell_area $free $core_area $blocked [expr {100.0 * $cell_area / $free}]]
}

# Scan chains as they stand, through the buffers and inverters that repair
# puts on the stitched nets. Each line gives the inverters ahead of a stage,
# so the shift test can follow the polarity.
proc chain_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $inverted : $inverted}]
        lappend found {*}[chain_loads $output $flip]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverted]
  }
  return $found
}

proc write_chains {file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream "# chain position instance inverters_ahead (each scan flop has only QN and inverts too)"
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set net [[$block findBTerm $::scan_in_port\[$index\]] getNet]
    set position 0
    while {$net ne "NULL" && $position <= 100000} {
      set loads [chain_loads $net 0]
      set stage {}
      foreach load $loads {
        lassign $load object inverted
        if {[$object getTypeName] eq "dbInst" || [$object getName] eq "$::scan_out_port\[$index\]"} {
          lappend stage $load
        }
      }
      if {[llength $stage] != 1} {
        close $stream
        error "scan: chain $index does not continue after $position flops"
      }
      lassign [lindex $stage 0] object inverted
      if {[$object getTypeName] ne "dbInst"} {
        puts $stream "$index $position $::scan_out_port\[$index\] $inverted"
        break
      }
      puts $stream "$index $position [string map {\\ {}} [$object getName]] $inverted"
      set net [[$object findITerm QN] getNet]
      incr position
    }
  }
  close $stream
}
