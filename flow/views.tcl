# Hand-off views of one routed revision at one corner, in a session of their own

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(PNR_VIEW_CORNER)
set views_dir $::env(PNR_VIEWS)
file mkdir $views_dir

read_libraries $corner
read_db $results_dir/final.odb

# The model's arcs must not carry the outside driver that the block's own constraints assume,
# or every arc from the clock port holds the driver's delay and the top reads hold too kindly.
# A driving cell hides set_drive, so the mode's constraints are read with set_driving_cell
# left out, in both the namespace that defines it and the one that imports it.
foreach name {::sta::set_driving_cell ::set_driving_cell} {
  if {[info commands $name] ne ""} {
    rename $name {}
  }
  proc $name {args} {
    incr ::views_driving_cells_skipped
  }
}
set ::views_driving_cells_skipped 0

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
if {$::views_driving_cells_skipped == 0} {
  error "views: the constraints $::env(PNR_SDC) set no driving cell, so the filter above no longer matches them"
}
puts "views: $::views_driving_cells_skipped set_driving_cell lines of the constraints left out"
set_drive 0 [all_inputs]

# parasitics
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ccp_$corner.spef
read_spef $views_dir/ccp_$corner.spef

# timing model
write_timing_model -library_name ccp_$corner $views_dir/ccp_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ccp.lef
  write_verilog $views_dir/ccp.v

  # pin order: side, layer and place of every port
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $views_dir/pins.csv w]
  puts $out "port,side,layer,x_um,y_um"
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
          west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        puts $out [format "%s,%s,%s,%.3f,%.3f" [$term getName] $side [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  close $out
}
