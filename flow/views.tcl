# Hand-off views of one routed revision at one corner, in a session of their own

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(PNR_VIEW_CORNER)
set views_dir $::env(PNR_VIEWS)
file mkdir $views_dir

read_libraries $corner
read_db $results_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# The model's arcs must not carry the outside driver that the block's own constraints assume.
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
