# Scan: swap flops for scan flops, place roughly, stitch chains by location

source [file join [file dirname [info script]] lib.tcl]

# Constraints are left out here because they name registers that the swap
# makes anew. The placement stage reads them on the stitched netlist.
load_stage grid 0
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back through buffers, inverters and clock gates to the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc pin {inst name} {
  return [$inst findITerm $name]
}

# The flop that drives NET, through at most a few buffers.
proc source_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[pin $inst CLK] ne "NULL" && [pin $inst D] ne "NULL"} {
      return $inst
    }
    set input [pin $inst A]
    if {$input eq "NULL" || [[$inst getMaster] getName] ni $::buffer_masters} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set buffer_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      lappend buffer_masters [$master getName]
    }
  }
}

# classify flops
set domain [dict create]
set excluded [dict create]
set second_stage [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[pin $inst CLK] eq "NULL" || [pin $inst D] eq "NULL"} {
    continue
  }
  lappend registers $inst
  dict set domain $inst [clock_root [pin $inst CLK]]
}
# Synchronizer instances, by their module name in the RTL, since the netlist
# is flat. Within one, the first stage is the flop fed from outside it.
set sync_instances [dict create]
foreach file $::env(PNR_RTL) {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach module $sync_modules {
    foreach {all instance} [regexp -all -inline "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
      dict set sync_instances $instance $module
    }
  }
}

proc sync_prefix {name} {
  set path {}
  foreach segment [split [string trimleft $name \\] ./] {
    lappend path $segment
    regsub {\[\d+\]$} $segment {} bare
    if {[dict exists $::sync_instances $bare]} {
      return [list [join $path .] [dict get $::sync_instances $bare]]
    }
  }
  return {}
}

set group [dict create]
foreach inst $registers {
  lassign [sync_prefix [$inst getName]] prefix module
  if {$prefix ne ""} {
    dict set group $inst $prefix
    if {$module eq "ccp_reset_sync"} {
      dict set excluded $inst reset_sync
    }
  }
  set reset [pin $inst RESETN]
  set set [pin $inst SETN]
  if {($reset ne "NULL" && [$reset getNet] ne "NULL") || ($set ne "NULL" && [$set getNet] ne "NULL")} {
    dict set excluded $inst reset_sync
  }
}
foreach inst $registers {
  if {![dict exists $group $inst] || [dict exists $excluded $inst]} {
    continue
  }
  set from [source_flop [[pin $inst D] getNet]]
  if {$from ne "" && [dict exists $group $from] && [dict get $group $from] eq [dict get $group $inst]} {
    dict set second_stage $inst 1
  } else {
    dict set excluded $inst sync_first
  }
}
set kinds [dict create reset_sync 0 sync_first 0]
dict for {inst kind} $excluded {
  dict incr kinds $kind
}
puts "scan: [llength $registers] registers, off the chains: [dict get $kinds reset_sync] reset synchronizer, [dict get $kinds sync_first] synchronizer first stages"

# The scan flop has two more pins, which dbInst swapMaster refuses, so the
# flop is made anew under its own name.
proc swap_master {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set block [$inst getBlock]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# swap
set swap_to [dict create {*}$scan_swap]
set scan_flops {}
set unswapped 0
foreach inst $registers {
  if {[dict exists $excluded $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![dict exists $swap_to $name]} {
    incr unswapped
    puts "scan: no scan twin for [$inst getName] ($name)"
    continue
  }
  set scan_flop [swap_master $inst [[ord::get_db] findMaster [dict get $swap_to $name]]]
  dict set domain $scan_flop [dict get $domain $inst]
  if {[dict exists $second_stage $inst]} {
    dict set second_stage $scan_flop 1
  }
  lappend scan_flops $scan_flop
}
puts "scan: [llength $scan_flops] flops swapped, $unswapped without a scan twin"
if {$unswapped > 0} {
  error "scan: flops left off the chains"
}

# first placement, for locations only
global_placement -density $place_density

# Spare clusters stand on fixed places from here on. Their flip-flops join the
# chains like any other.
if {[info exists spare_pitch]} {
  source [file join [file dirname [info script]] spares.tcl]
  foreach flop [add_spares] {
    dict set domain $flop [clock_root [pin $flop CLK]]
    lappend scan_flops $flop
  }
}

# Chains per clock domain in proportion to its flops, at least one each.
set members [dict create]
foreach inst $scan_flops {
  dict lappend members [dict get $domain $inst] $inst
}
set share [dict create]
set left $scan_chains
foreach clock [dict keys $members] {
  dict set share $clock 1
  incr left -1
}
while {$left > 0} {
  set best ""
  foreach clock [dict keys $members] {
    set load [expr {double([llength [dict get $members $clock]]) / [dict get $share $clock]}]
    if {$best eq "" || $load > $best_load} {
      set best $clock
      set best_load $load
    }
  }
  dict incr share $best
  incr left -1
}

# Each domain is cut into strips from west to east; a chain runs south along
# the west half of its strip and back north along the east half.
proc location {inst} {
  return [[$inst getBBox] xMin]
}
set chains {}
dict for {clock flops} $members {
  set count [dict get $share $clock]
  set sorted [lsort -integer -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $flops]
  set size [expr {double([llength $sorted]) / $count}]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $sorted [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down {}
    set up {}
    foreach inst [lrange $strip 0 [expr {$half - 1}]] {
      lappend down [list [[$inst getBBox] yMin] $inst]
    }
    foreach inst [lrange $strip $half end] {
      lappend up [list [[$inst getBBox] yMin] $inst]
    }
    set order {}
    foreach item [lsort -integer -decreasing -index 0 $down] {
      lappend order [lindex $item 1]
    }
    foreach item [lsort -integer -increasing -index 0 $up] {
      lappend order [lindex $item 1]
    }
    # no chain ends on a synchronizer
    if {[dict exists $second_stage [lindex $order end]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    set sum 0
    foreach inst $order {
      incr sum [location $inst]
    }
    lappend chains [list [expr {$sum / [llength $order]}] $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# stitch
proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [pin $inst QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low; drop the tie and its port buffer.
proc remove_dead_driver {net} {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Every chain ends on a datapath flop without reset. Its QN reaches scan_out
# through an AND with scan_en, so that scan_out is 0 in functional mode rather
# than unknown after reset and toggling with the data. The port still needs a
# buffer of its own, which buffer_ports will not add to an output that is
# constant in functional mode.
set enable [net_of_port $scan_enable_port]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set index 0
foreach chain $chains {
  lassign $chain centre clock order
  set previous [net_of_port $scan_in_port\[$index\]]
  foreach inst $order {
    [pin $inst SE] connect $enable
    [pin $inst SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm $scan_out_port\[$index\]]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }

  # output gate beside the last flop, then the port buffer
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $gate_master ${scan_out_port}_gate_$index]
  set buffer [odb::dbInst_create $block $buffer_master ${scan_out_port}_buffer_$index]
  set gated [odb::dbNet_create $block ${scan_out_port}_gated_$index]
  [pin $gate A] connect $previous
  [pin $gate B] connect $enable
  [pin $gate Y] connect $gated
  [pin $buffer A] connect $gated
  [pin $buffer Y] connect [net_of_port $scan_out_port\[$index\]]
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[$last getLocation]
    $inst setPlacementStatus PLACED
  }
  puts "scan: chain $index on $clock, [llength $order] flops, out through [$gate getName] and [$buffer getName]"
  incr index
}
write_chains $results_dir/scan_chains.txt
global_connect
save_stage scan
