# E1 metal revision: the patch logic placed on spare cells of the routed base, connections only

source [file join [file dirname [info script]] lib.tcl]

read_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_table {path} {
  set rows {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [split $line \t]
  }
  close $stream
  return $rows
}

proc find_iterm {where} {
  set slash [string last / $where]
  set inst [[ord::get_db_block] findInst [string range $where 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance [string range $where 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $where [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $where"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# patch tables
set ports [dict create]
foreach row [read_table $::env(ECO_PINS)] {
  lassign $row port kind where
  dict lappend ports $port [list $kind $where]
}
set cells [dict create]
foreach row [read_table $::env(ECO_CELLS)] {
  lassign $row name master pin net
  dict set cells $name master $master
  dict set cells $name pins $pin $net
}

# Every existing signal is taken before any pin moves, since a tap pin may be one that is rewired.
set signal [dict create]
set anchors [dict create]
set registers {}
set register_of [dict create]
dict for {port uses} $ports {
  foreach use $uses {
    lassign $use kind where
    switch $kind {
      net {
        set iterm [find_iterm $where]
        if {[$iterm getNet] eq "NULL"} {
          error "eco: $where is not connected"
        }
        dict set signal $port [$iterm getNet]
        dict lappend anchors $port [centre [$iterm getInst]]
      }
      rewire - high {
        dict lappend anchors $port [centre [[find_iterm $where] getInst]]
      }
      flop {
        if {$where ni $registers} {
          lappend registers $where
        }
        dict set register_of $port $where
      }
      default {
        error "eco: $port has kind $kind"
      }
    }
  }
}

# free spares by master: gates with no output net, flip-flops with D on their tie net
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match SDF* $master] &&
        ![string match TIE* $master]} {
      set used 1
    }
  }
  set d [$inst findITerm D]
  if {$d ne "NULL" && ![string match spare_*_low [[$d getNet] getName]]} {
    set used 1
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}

# objects to place: patch cells and the spare flip-flop of each new register
foreach {kind number master} [concat $spare_lower_row $spare_upper_row] {
  if {$kind eq "dff"} {
    set flop_master $master
  }
}
set objects [dict create]
dict for {name cell} $cells {
  dict set objects $name master [dict get $cell master]
  dict set objects $name nets [lsort -unique [dict values [dict get $cell pins]]]
}
foreach register $registers {
  set nets {}
  dict for {port register_name} $register_of {
    if {$register_name eq $register} {
      lappend nets $port
    }
  }
  dict set objects $register master $flop_master
  dict set objects $register nets $nets
}

# nets of each object, and what stands on each net
set members [dict create]
dict for {name object} $objects {
  foreach net [dict get $object nets] {
    dict lappend members $net $name
  }
}

# Each object goes where its neighbours pull it, then takes the nearest free spare of its
# master; objects with the most fixed neighbours go first.
set position [dict create]
set all_x 0.0
set all_y 0.0
set count 0
dict for {port points} $anchors {
  foreach point $points {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr count
  }
}
dict for {name object} $objects {
  dict set position $name [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
}

proc pull {name} {
  set x 0.0
  set y 0.0
  set weight 0
  foreach net [dict get $::objects $name nets] {
    if {[dict exists $::anchors $net]} {
      foreach point [dict get $::anchors $net] {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr weight
      }
    }
    foreach other [dict get $::members $net] {
      if {$other ne $name} {
        set point [dict get $::position $other]
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr weight
      }
    }
  }
  if {$weight > 0} {
    dict set ::position $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
  }
}

proc settle {names rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      pull $name
    }
  }
}

set open [dict keys $objects]
settle $open 40
set spare_of [dict create]
while {[llength $open] > 0} {
  set best ""
  foreach name $open {
    set fixed 0
    foreach net [dict get $objects $name nets] {
      if {[dict exists $anchors $net]} {
        incr fixed [llength [dict get $anchors $net]]
      }
      foreach other [dict get $members $net] {
        if {[dict exists $spare_of $other]} {
          incr fixed
        }
      }
    }
    if {$best eq "" || $fixed > $best_fixed} {
      set best $name
      set best_fixed $fixed
    }
  }
  set master [dict get $objects $best master]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco: no free spare $master left for $best"
  }
  lassign [dict get $position $best] x y
  set nearest ""
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $nearest]
  dict set spare_of $best $nearest
  dict set position $best [centre $nearest]
  set open [lsearch -all -inline -not -exact $open $best]
  settle $open 5
}

# nets of the patch: existing signals, spare flip-flop outputs and new nets
proc net_name {name} {
  return eco_e1_[string map {[ _ ] _ . _ $ _} $name]
}
dict for {port register} $register_of {
  if {[regexp {_n(\[\d+\])?$} $port]} {
    dict set signal $port [[[dict get $spare_of $register] findITerm QN] getNet]
  }
}
proc patch_net {net} {
  if {![dict exists $::signal $net]} {
    dict set ::signal $net [odb::dbNet_create $::block [net_name $net]]
  }
  return [dict get $::signal $net]
}

# Spare inputs leave their tie nets. Ties and used spares are kept from repair again afterwards.
set tie_nets {}
dict for {name inst} $spare_of {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A B A1 A2 B1 B2 D}} {
      set net [$iterm getNet]
      $net setDoNotTouch 0
      lappend tie_nets $net
      $iterm disconnect
    }
  }
}

# patch cells
dict for {name cell} $cells {
  set inst [dict get $spare_of $name]
  dict for {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $net]
  }
}

# spare flip-flop inputs
dict for {port register} $register_of {
  if {[regexp {_d(\[\d+\])?$} $port]} {
    [[dict get $spare_of $register] findITerm D] connect [patch_net $port]
  }
}

# rewired pins, and pins tied high at the nearest cluster
dict for {port uses} $ports {
  foreach use $uses {
    lassign $use kind where
    if {$kind eq "rewire"} {
      set iterm [find_iterm $where]
      $iterm disconnect
      $iterm connect [patch_net $port]
    } elseif {$kind eq "high"} {
      set iterm [find_iterm $where]
      lassign [centre [$iterm getInst]] x y
      set nearest ""
      foreach net [$block getNets] {
        if {![string match spare_*_high [$net getName]]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [centre [$driver getInst]] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
              set nearest $net
              set nearest_distance $distance
            }
          }
        }
      }
      $iterm disconnect
      $nearest setDoNotTouch 0
      $iterm connect $nearest
      $nearest setDoNotTouch 1
    }
  }
}

# The spare gates are weak. A net of the patch hands its loads that read over the target at
# placement to the free spare buffer nearest its driver. A net of the base hands over its new
# spare loads alone, so that its own loads keep their wiring and timing. The rate's start muxes
# sit on the Rice loop, so their nets take no buffer.
read_constraints
foreach {kind number master} [concat $spare_lower_row $spare_upper_row] {
  if {$kind eq "buf"} {
    set buffer_master $master
  }
}

proc load_slew {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set buffered 0
set used_spares [dict values $spare_of]
set loop_nets {}
dict for {name inst} $spare_of {
  if {[string match start_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend loop_nets [$iterm getNet]
      }
    }
  }
}
estimate_parasitics -placement
foreach pass {once} {
  set nets {}
  dict for {name inst} $spare_of {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_*_high [$net getName]] &&
          ![string match spare_*_low [$net getName]]} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {$net in $loop_nets} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set new_net [string match eco_e1_* [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ($new_net || [$iterm getInst] in $used_spares) &&
          [load_slew $iterm] > $::env(ECO_SLEW_PS)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    lassign [centre $driver] x y
    set nearest ""
    foreach inst [dict get $free $buffer_master] {
      lassign [centre $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "eco: no free spare $buffer_master left for [$net getName]"
    }
    dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $nearest]
    $nearest setDoNotTouch 0
    set input [$nearest findITerm A]
    [$input getNet] setDoNotTouch 0
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $net
    set output [odb::dbNet_create $block eco_e1_buffered_$buffered]
    [$nearest findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    dict set spare_of buffer_$buffered $nearest
    puts "eco: [$net getName] hands [llength $far] loads to [$nearest getName]"
    incr buffered
  }
}
puts "eco: $buffered spare buffers on slow nets"

foreach net [lsort -unique $tie_nets] {
  $net setDoNotTouch 1
}
dict for {name inst} $spare_of {
  $inst setDoNotTouch 1
}

# spare table of the revision
set table [open $results_dir/spare_use.tsv w]
puts $table "spare\tmaster\tfunction\tx_um\ty_um"
foreach name [lsort [dict keys $spare_of]] {
  set inst [dict get $spare_of $name]
  lassign [centre $inst] x y
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$name\t[format %.2f [expr {$x / $dbu}]]\t[format %.2f [expr {$y / $dbu}]]"
}
close $table
puts "eco: [dict size $cells] patch cells and [llength $registers] flip-flops on spares"

write_def $results_dir/patched.def
write_db $results_dir/patched.odb
