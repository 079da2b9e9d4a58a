# SLVT share, hold-buffer area and M7 reservation of a ccp layout, from its DEF:
#   LAYOUT_DEF=build/pnr/route.def openroad -no_splash -exit scripts/layout_figures.tcl
# LAYOUT_ROUTED=0 leaves out the wire check before routing, LAYOUT_STEPPING=B, C, fast
# (the 1.1 GHz speed grade), D, E0 or E1 takes the SLVT cap of the B-stepping, LAYOUT_HOLD_PREFIX names the cells
# that hold repair inserts (hold1, hold2 and so on by default). Spare hold cells are counted apart.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results {}
proc result {name passed text} {
  lappend ::results [list $name $passed]
  puts [format "layout_figures: %-12s %s  %s" $name $text [expr {$passed ? "pass" : "FAIL"}]]
}

proc overlaps {low high from to} {
  return [expr {$low < $to && $high > $from}]
}

if {[catch {
  # kit views
  set def_file [setting LAYOUT_DEF ""]
  if {$def_file eq "" || ![file readable $def_file]} {
    error "no DEF in LAYOUT_DEF ($def_file)"
  }
  set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L SL R} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform_dir/lef/fakeram_256x64.lef
  foreach lef [concat $lefs [setting LAYOUT_LEFS ""]] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # standard cells: fill, decap and taps left out
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set hold_prefix [setting LAYOUT_HOLD_PREFIX hold]
  set spare_hold_cells 0
  set spare_hold_used 0
  set spare_hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match $hold_prefix* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match spare_*_hb* [$inst getName]]} {
      incr spare_hold_cells
      set spare_hold_area [expr {$spare_hold_area + $area}]
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        incr spare_hold_used
      }
    }
  }
  if {$cells == 0} {
    error "no standard cells in $def_file"
  }

  # SLVT share: under 20% of the cells before the B-stepping, at most 28% from it on
  set share [expr {100.0 * $slvt / $cells}]
  set stepping [setting LAYOUT_STEPPING A]
  if {$stepping ni {A B C fast D E0 E1}} {
    error "LAYOUT_STEPPING is A, B, C, fast, D, E0 or E1, not $stepping"
  }
  if {$stepping in {B C fast D E0 E1}} {
    result slvt [expr {$share <= 28.0}] [format "%d of %d cells SLVT = %.2f%% (cap 28%%)" $slvt $cells $share]
  } else {
    result slvt [expr {$share < 20.0}] [format "%d of %d cells SLVT = %.2f%% (under 20%%)" $slvt $cells $share]
  }

  # hold buffers: under 10% of the standard-cell area
  set share [expr {100.0 * $hold_area / $cell_area}]
  result hold [expr {$share < 10.0}] [format "%d cells named %s*, %.1f of %.1f um2 = %.2f%% (under 10%%)" \
    $hold_cells $hold_prefix $hold_area $cell_area $share]
  if {$stepping in {E0 E1}} {
    set share [expr {100.0 * ($hold_area + $spare_hold_area) / $cell_area}]
    result spare_hold [expr {$spare_hold_cells > 0 && $share < 10.0}] [format \
      "%d spare hold cells (%d in use), %.1f um2, with the hold cells %.2f%% (under 10%%)" \
      $spare_hold_cells $spare_hold_used $spare_hold_area $share]
  }

  # Every third M7 track is blocked from the south to the north edge. The
  # tracks that the blockages cover best fix which third is reserved.
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 3} {
    error "no M7 tracks in $def_file"
  }
  set tracks [$grid getGridX]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set spans [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set index 0
    foreach x $tracks {
      if {[$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
        dict lappend spans $index [list [$box yMin] [$box yMax]]
      }
      incr index
    }
  }
  set covered [dict create]
  dict for {index list} $spans {
    set reach [$die yMin]
    foreach span [lsort -integer -index 0 $list] {
      lassign $span low high
      if {$low <= $reach && $high > $reach} {
        set reach $high
      }
    }
    if {$reach >= [$die yMax]} {
      dict set covered $index 1
    }
  }
  set phase 0
  set best -1
  foreach candidate {0 1 2} {
    set count 0
    for {set index $candidate} {$index < [llength $tracks]} {incr index 3} {
      incr count [dict exists $covered $index]
    }
    if {$count > $best} {
      set best $count
      set phase $candidate
    }
  }
  set reserved {}
  set open {}
  for {set index $phase} {$index < [llength $tracks]} {incr index 3} {
    lappend reserved [lindex $tracks $index]
    if {![dict exists $covered $index]} {
      lappend open [format %.3f [expr {double([lindex $tracks $index]) / $dbu}]]
    }
  }
  result reservation [expr {[llength $open] == 0}] [format "%d of %d reserved M7 tracks blocked over the die%s" \
    [expr {[llength $reserved] - [llength $open]}] [llength $reserved] \
    [expr {[llength $open] ? ", open at x = [join [lrange $open 0 4] {, }] um" : ""}]]

  # Wires, vias and supply shapes that reach into a reserved track on M7
  set start [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $start}]
  proc on_reserved {low high} {
    global start step half phase tracks
    set first [expr {max(0, ($low - $half - $start) / $step)}]
    set last [expr {min([llength $tracks] - 1, ($high + $half - $start) / $step + 1)}]
    for {set index $first} {$index <= $last} {incr index} {
      set x [lindex $tracks $index]
      if {$index % 3 == $phase && [overlaps $low $high [expr {$x - $half}] [expr {$x + $half}]]} {
        return 1
      }
    }
    return 0
  }
  proc touches_m7 {shape} {
    if {![$shape isVia]} {
      return [expr {[$shape getTechLayer] eq $::layer}]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [expr {[$via getTopLayer] eq $::layer || [$via getBottomLayer] eq $::layer}]
  }
  set routed_nets 0
  set m7_shapes 0
  set signal_hits {}
  set supply_hits 0
  set supply_m7 0
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set on_m7 [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
          } else {
            set on_m7 [expr {[$box getTechLayer] eq $layer}]
          }
          if {$on_m7} {
            incr supply_m7
            incr supply_hits [on_reserved [$box xMin] [$box xMax]]
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[touches_m7 $shape]} {
          incr m7_shapes
          if {[on_reserved [$shape xMin] [$shape xMax]]} {
            lappend signal_hits [$net getName]
          }
        }
      }
    }
  }
  result supply [expr {$supply_hits == 0}] "$supply_hits of $supply_m7 supply shapes on M7 reach a reserved track"
  if {[setting LAYOUT_ROUTED 1]} {
    if {$routed_nets == 0} {
      error "no routed signal nets in $def_file (LAYOUT_ROUTED=0 for a design before routing)"
    }
    set names [lsort -unique $signal_hits]
    result wires [expr {[llength $signal_hits] == 0}] [format "%d of %d signal shapes on M7 reach a reserved track%s" \
      [llength $signal_hits] $m7_shapes [expr {[llength $names] ? ", nets [join [lrange $names 0 4] {, }]" : ""}]]
  } else {
    puts "layout_figures: wires        not checked, design not routed"
  }
} message]} {
  puts "layout_figures: FAIL, $message"
  exit 1
}

set failed {}
foreach item $results {
  lassign $item name passed
  if {!$passed} {
    lappend failed $name
  }
}
if {[llength $failed]} {
  puts "layout_figures: FAIL, [join $failed {, }]"
  exit 1
}
puts "layout_figures: PASS"
exit 0
