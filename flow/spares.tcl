# Spare cells: clusters on a regular grid over the placeable area, sourced by the scan stage

# rows of the placeable area, each with the spans that fixed cells already take
proc spare_rows {block} {
  set rows {}
  set index [dict create]
  set number 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [dict create box $box orient [$row getOrient] taken {}]
    dict lappend index [$box yMin] $number
    incr number
  }
  set height [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $index $y]} {
        continue
      }
      foreach number [dict get $index $y] {
        set row [lindex $rows $number]
        dict lappend row taken [list [$box xMin] [$box xMax]]
        lset rows $number $row
      }
    }
  }
  return $rows
}

proc spare_span_free {row x1 x2} {
  set box [dict get $row box]
  if {$x1 < [$box xMin] || $x2 > [$box xMax]} {
    return 0
  }
  foreach span [dict get $row taken] {
    lassign $span a b
    if {$x1 < $b && $x2 > $a} {
      return 0
    }
  }
  return 1
}

# The two rows of a cluster are stacked: the lower row's box and the upper
# row's box start at the same height as the lower ends.
proc spare_row_pairs {rows} {
  set by_height [dict create]
  set number 0
  foreach row $rows {
    dict lappend by_height [[dict get $row box] yMin] $number
    incr number
  }
  set pairs {}
  foreach y [lsort -integer [dict keys $by_height]] {
    foreach lower [dict get $by_height $y] {
      set top [[dict get [lindex $rows $lower] box] yMax]
      if {![dict exists $by_height $top]} {
        continue
      }
      foreach upper [dict get $by_height $top] {
        lappend pairs [list $lower $upper]
      }
    }
  }
  return $pairs
}

# A cluster's place nearest to the grid point (x, y), the lower left corner of
# its two rows, within max_shift in each direction; empty if none.
proc spare_find_place {rows pairs x y widths max_shift site} {
  set best {}
  foreach pair $pairs {
    lassign $pair lower upper
    set lower_row [lindex $rows $lower]
    set upper_row [lindex $rows $upper]
    set row_y [[dict get $lower_row box] yMin]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $max_shift} {
      continue
    }
    set box [dict get $lower_row box]
    if {$x < [$box xMin] - $max_shift || $x > [$box xMax] + $max_shift} {
      continue
    }
    set origin [$box xMin]
    set upper_origin [[dict get $upper_row box] xMin]
    lassign $widths lower_width upper_width
    set found 0
    for {set step 0} {!$found && $step * $site <= $max_shift} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$x + $sign * $step * $site}]
        set cx [expr {$origin + (($cx - $origin) / $site) * $site}]
        if {($cx - $upper_origin) % $site != 0} {
          continue
        }
        if {[spare_span_free $lower_row $cx [expr {$cx + $lower_width}]] &&
            [spare_span_free $upper_row $cx [expr {$cx + $upper_width}]]} {
          set cost [expr {abs($cx - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cx $lower $upper]
          }
          set found 1
          break
        }
      }
    }
  }
  return $best
}

# Cluster centres along the grid row at height y: the free stretches of the
# placement rows there (band, channels, row ends), each cut into pieces of
# about one pitch with a cluster at the middle of each.
proc spare_points {rows y pitch} {
  set nearest ""
  foreach row $rows {
    set row_y [[dict get $row box] yMin]
    if {$nearest eq "" || abs($row_y - $y) < abs($nearest - $y)} {
      set nearest $row_y
    }
  }
  set spans {}
  foreach row $rows {
    set box [dict get $row box]
    if {[$box yMin] == $nearest} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set points {}
  foreach span $merged {
    lassign $span a b
    set pieces [expr {max(1, round(double($b - $a) / $pitch))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend points [expr {$a + ($piece + 0.5) * double($b - $a) / $pieces}]
    }
  }
  return $points
}

proc spare_take {rows_name number x1 x2} {
  upvar 1 $rows_name rows
  set row [lindex $rows $number]
  dict lappend row taken [list $x1 $x2]
  lset rows $number $row
}

# Creates the clusters, ties the gate inputs, keeps the gates from repair and
# returns the spare flip-flops, which join the clock net and the chains.
proc add_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set core [$block getCoreArea]
  set rows_count [expr {max(1, round(double([$core yMax] - [$core yMin]) / ($::spare_pitch * $dbu)))}]
  set step_y [expr {double([$core yMax] - [$core yMin]) / $rows_count}]
  set pitch [expr {$::spare_pitch * $dbu}]
  set max_shift [expr {round($::spare_max_shift * $dbu)}]

  # masters and widths of the two rows
  set layout {}
  set widths {}
  foreach cells [list $::spare_lower_row $::spare_upper_row] {
    set width 0
    set row_cells {}
    foreach {kind count master} $cells {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "spares: no master $master"
      }
      for {set n 0} {$n < $count} {incr n} {
        lappend row_cells [list $kind$n $cell]
        incr width [$cell getWidth]
      }
    }
    lappend layout $row_cells
    lappend widths $width
  }

  set rows [spare_rows $block]
  set pairs [spare_row_pairs $rows]
  set clock [[$block findBTerm $::spare_clock_port] getNet]
  set flops {}
  set clusters 0
  set table [open $::results_dir/spares.tsv w]
  puts $table "name\tmaster\tx_um\ty_um"
  for {set row_index 0} {$row_index < $rows_count} {incr row_index} {
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $step_y)}]
    set points [spare_points $rows $y $pitch]
    for {set column 0} {$column < [llength $points]} {incr column} {
      set x [expr {round([lindex $points $column] - [lindex $widths 1] / 2.0)}]
      set place [spare_find_place $rows $pairs $x $y $widths $max_shift $site]
      if {$place eq ""} {
        continue
      }
      lassign $place cost cx lower upper
      set prefix spare_${column}_${row_index}_
      set made [dict create]
      foreach row_cells $layout number [list $lower $upper] {
        set row [lindex $rows $number]
        set box [dict get $row box]
        set at $cx
        foreach cell $row_cells {
          lassign $cell kind master
          set inst [odb::dbInst_create $block $master $prefix$kind]
          $inst setOrient [dict get $row orient]
          $inst setLocation $at [$box yMin]
          $inst setPlacementStatus FIRM
          dict set made $kind $inst
          puts $table "[$inst getName]\t[$master getName]\t[format %.3f [expr {double($at) / $dbu}]]\t[format %.3f [expr {double([$box yMin]) / $dbu}]]"
          incr at [$master getWidth]
        }
        spare_take rows $number $cx $at
      }

      # ties, then the inputs of each gate
      set high [odb::dbNet_create $block ${prefix}high]
      set low [odb::dbNet_create $block ${prefix}low]
      [[dict get $made tiehi0] findITerm H] connect $high
      [[dict get $made tielo0] findITerm L] connect $low
      dict for {kind inst} $made {
        if {[string match tie* $kind]} {
          continue
        }
        if {[string match dff* $kind]} {
          [$inst findITerm D] connect $low
          [$inst findITerm CLK] connect $clock
          lappend flops $inst
          continue
        }
        regsub {\d+$} $kind {} bare
        set tie [expr {$bare in $::spare_tied_high ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
      foreach kind {tiehi0 tielo0} {
        [dict get $made $kind] setDoNotTouch 1
      }
      $high setDoNotTouch 1
      $low setDoNotTouch 1
      incr clusters
    }
  }
  close $table
  puts "spares: $clusters clusters in $rows_count rows, [llength $flops] flip-flops"
  return $flops
}
