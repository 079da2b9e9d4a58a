# Power grid: M1/M2 rails, M5/M6 mesh, M8/M9 mesh with the block pins on M9

source [file join [file dirname [info script]] lib.tcl]

load_stage floorplan
set block [ord::get_db_block]
set tech [$block getTech]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M8 pairs sit in every second gap between M6 pairs, so that
# the landing pads of the M6 to M9 stacks never touch an M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.105
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros, reached from the M5 straps on their M4 pins
define_pdn_grid -name memories -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M6 to M9 stacks. pdngen drops every stack that would cross a reserved M7
# track, so we put single-cut stacks on the first free track of each pair
# (0.192 um apart) in two rows per M6 strap, clear of the reserved tracks.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set track_x [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX]
set free_x {}
foreach x $track_x index [lsearch -all $track_x *] {
  if {$index % $reserved_every == 1} {
    lappend free_x $x
  }
}
set stack [list [$tech findVia VIA67] [$tech findVia VIA78] [$tech findVia VIA89]]
set edge [um 0.04]
set row_offset [um 0.057]

# The landing pads of lone cuts are below the minimum area of M7 and M8
# (0.0022 and 0.0075 um2), so each column of cuts gets one M7 bar along its
# own track and each row one M8 bar across the M9 strap.
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m7_half [expr {[$m7 getWidth] / 2}]
set m8_half [expr {[$m8 getWidth] / 2}]
set m7_reach [um 0.027]
set m8_reach [um 0.1]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set count 0
  foreach m6 [strap_boxes $net M6] {
    lassign $m6 x1 y1 x2 y2
    set yc [expr {($y1 + $y2) / 2}]
    foreach m9 [strap_boxes $net M9] {
      lassign $m9 u1 v1 u2 v2
      if {$u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} {
        continue
      }
      set columns {}
      foreach x $free_x {
        if {$x < max($u1, $x1) + $edge || $x > min($u2, $x2) - $edge} {
          continue
        }
        lappend columns $x
        foreach y [list [expr {$yc - $row_offset}] [expr {$yc + $row_offset}]] {
          foreach via $stack {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
          incr count
        }
        # one M7 bar over both cuts of the column
        odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$yc - $row_offset - $m7_reach}] \
          [expr {$x + $m7_half}] [expr {$yc + $row_offset + $m7_reach}] STRIPE
      }
      # one M8 bar along each row of cuts
      if {[llength $columns] > 0} {
        set left [expr {[lindex $columns 0] - $m8_reach}]
        set right [expr {[lindex $columns end] + $m8_reach}]
        foreach y [list [expr {$yc - $row_offset}] [expr {$yc + $row_offset}]] {
          odb::dbSBox_create $swire $m8 $left [expr {$y - $m8_half}] $right [expr {$y + $m8_half}] STRIPE
        }
      }
    }
  }
  puts "grid: $count M6 to M9 stacks on $name"
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage grid
