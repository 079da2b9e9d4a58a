# Shared procedures of the layout flow

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]

# A trial outline or setting, from a file outside the checkout
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

# steps that use the router's own commands
source $::env(PNR_HOOKS)

set results_dir $::env(PNR_DIR)
file mkdir $results_dir
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Libraries of the slow corner, or of every corner named
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# Every stage after the floorplan starts from the database of the one before.
proc load_stage {stage {constraints 1} {corners slow}} {
  read_libraries $corners
  read_db $::results_dir/$stage.odb
  if {$constraints} {
    read_constraints
  } else {
    set_dont_use $::dont_use
  }
}

# Once the tree is built, the functional and the shift mode are timed side by
# side, each at both corners, so that repairs also see the shift paths (scan
# enable, QN to SI, the resets) with their own constraints.
proc read_modes {} {
  read_sdc -mode func $::env(PNR_SDC)
  read_sdc -mode shift $::env(PNR_SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  set_mode func
}

# a constraint set in both modes
proc in_every_mode {command} {
  foreach mode {func shift} {
    set_mode $mode
    uplevel 1 $command
  }
  set_mode func
}

# Setup repair and the tree keep to LVT and SLVT; hold repair takes RVT
# buffers and delay cells.
proc use_setup_cells {} {
  unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}
  set_dont_use $::dont_use
  set_dont_use {*_ASAP7_75t_R}
}

# Setup repair also pads the hold paths that its sizing breaks, with the
# buffers that it may use. Those become their RVT twins, same footprint.
proc hold_buffers_to_rvt {} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] && [regexp {^(BUFx\w+_ASAP7_75t_)(L|SL)$} $name all stem]} {
      if {[$inst isDoNotTouch]} {
        continue
      }
      $inst swapMaster [$db findMaster ${stem}R]
      incr count
    }
  }
  puts "hold cells: $count hold buffers of setup repair made RVT"
}

proc use_hold_cells {} {
  unset_dont_use {*_ASAP7_75t_R}
  set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}
  unset_dont_use $::hold_cells
}

# GDS, streamed by KLayout from a DEF over the kit's cell layouts
proc stream_gds {def gds} {
  set cell_gds {}
  foreach vt {L SL R} {
    lappend cell_gds $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  puts [exec klayout -zz -r [file join $::flow_dir gds.py] \
    -rd tech=$::platform_dir/KLayout/asap7.lyt \
    -rd def=$def \
    -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]] \
    -rd cells=[join $cell_gds] \
    -rd out=$gds 2>@1]
}

# markers in a report of the router's checker
proc routing_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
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

# Cells of the hold set (RVT buffers and delay cells) and their share of
# standard-cell area
proc report_hold_cells {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $cell_area}]
    if {[$master getName] in $::hold_cells} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  puts [format "hold cells: %d, %.1f um2 (%.2f%% of standard-cell area)" $count $area [expr {100.0 * $area / max($total, 1)}]]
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
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {$core_area - $blocked}]
  puts [format "utilization: cells %.1f um2 over %.1f um2 (core %.1f less macros and halos %.1f) = %.1f%%" \
    $cell_area $free $core_area $blocked [expr {100.0 * $cell_area / $free}]]
}

# whether NET carries scan_en, through the buffers and inverter pairs of its tree
proc is_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::scan_enable_port && !$inverted}]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
        set source [[$inst findITerm A] getNet]
        set inverted [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $inverted : $inverted}]
      }
    }
    set net $source
  }
  return 0
}

# Scan chains as they stand, through the buffers and inverters that repair
# puts on the stitched nets and through the scan output gates. Each line gives
# the inverters ahead of a stage, so the shift test can follow the polarity.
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
    } elseif {$pin in {A B} && [regexp {^AND2} $master]} {
      # repair may swap the gate's inputs
      set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [is_scan_enable $other]} {
        lappend found {*}[chain_loads $output $inverted]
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
