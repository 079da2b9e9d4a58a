# Floorplan: outline, macros, pins, the M7 reservation and taps

source [file join [file dirname [info script]] lib.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design ccp
read_constraints

# outline
set core_x2 [expr {$core_margin + $core_sites * $site_width}]
set core_y2 [expr {$core_margin + $core_rows * $row_height}]
initialize_floorplan -site $site \
  -core_area [list $core_margin $core_margin $core_x2 $core_y2] \
  -die_area [list 0 0 [expr {$core_x2 + $core_margin}] [expr {$core_y2 + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# macro rows, west to east
proc place_row {names orients y} {
  set x $::core_margin
  foreach name $names orient [concat $orients $orients $orients [lindex $orients 0]] index {0 1 2 3 4 5 6} {
    set inst [macro_of $name]
    set on_site [expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list $on_site $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    if {$index % 2 == 0} {
      set x [expr {$x + $::macro_w + $::channel}]
    } else {
      set x [expr {$x + $::macro_w + $::macro_gap}]
    }
  }
}
place_row $north_row $north_orient [expr {$core_y2 - $macro_h}]
place_row $south_row $south_orient $core_margin

# keep-out halos
foreach inst [macros] {
  set h [um $macro_halo]
  odb::dbBox_create $inst $h $h $h $h
}

# pins
proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
      lappend names $name
    }
  }
  return $names
}
set band_low [expr {$core_margin + $macro_h + $macro_halo}]
set band_high [expr {$core_y2 - $macro_h - $macro_halo}]
foreach {prefix side layers} $pin_sides {
  set names {}
  foreach name [ports_with_prefix $prefix] {
    if {![string match $scan_in_port* $name] && ![string match $scan_out_port* $name]} {
      lappend names $name
    }
  }
  switch $side {
    west  { set region left:$band_low-$band_high }
    east  { set region right:$band_low-$band_high }
    north { set region top:* }
  }
  if {$prefix eq "clk"} {
    set region top:[expr {$core_margin + [lindex $clk_window 0]}]-[expr {$core_margin + [lindex $clk_window 1]}]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
# Chain i is stitched in the i-th strip from the west, so its scan_in and
# scan_out pins stand side by side over that strip.
set strip [expr {$core_sites * $site_width / $scan_chains}]
set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set x [expr {$core_margin + ($i + 0.5) * $strip}]
  place_pin -pin_name $scan_in_port\[$i\] -layer M5 -location [list [expr {$x - 0.48}] $top] -force_to_die_boundary
  place_pin -pin_name $scan_out_port\[$i\] -layer M5 -location [list [expr {$x + 0.48}] $top] -force_to_die_boundary
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.2

# Every third M7 track is blocked over the whole block and kept for the
# reference-pixel bus that the core routes over us.
set reserved [[$block getTech] findLayer $reserved_layer]
set grid [$block findTrackGrid $reserved]
set half [expr {[$reserved getWidth] / 2}]
set die [$block getDieArea]
set count 0
foreach x [$grid getGridX] {
  if {$count % $reserved_every == 0} {
    odb::dbObstruction_create $block $reserved [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  }
  incr count
}
puts "floorplan: [expr {($count + $reserved_every - 1) / $reserved_every}] of $count $reserved_layer tracks reserved"

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_utilization
save_stage floorplan
