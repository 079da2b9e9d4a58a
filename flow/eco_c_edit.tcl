# C-stepping ECO: the cone of the patched netlist brought into a start netlist or layout. Used by
# flow/eco_c.tcl on the routed B-stepping and by flow/eco_c_netlist.tcl on the synthesized netlist.

# gates whose outputs drive nothing
proc dead_gates {} {
  global clock_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $clock_cells $inst]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend found $inst
    }
  }
  return $found
}

# nets whose pins change lose their wires, and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc iterm_of {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

# cone of the patched netlist
set cells {}
set registers {}
set stream [open $::env(ECO_C_CONE)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lappend cells [lrange $fields 1 end]
    }
    register {
      lappend registers [lrange $fields 1 end]
    }
    default {
      error "eco: cannot read the cone line '$line'"
    }
  }
}
close $stream
puts "eco: cone of [llength $cells] cells for [llength $registers] registers"

# nets of the cone: new ones inside it, the start netlist's at its edge
set new_nets [dict create]
proc cone_net {reference} {
  global new_nets block
  lassign [split $reference :] kind name
  set name [join [lrange [split $reference :] 1 end] :]
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block "eco_c_net$name"]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set split [string last / $name]
      set net [[iterm_of [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco: $name drives no net in the start layout"
      }
      touch $net
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      # An input whose only load is its port buffer is taken after that buffer.
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
      touch $net
      return $net
    }
  }
  error "eco: cannot read the net reference $reference"
}

# the cone's cells, and each changed register's D pin moved to its new cone
proc eco_add_cone {} {
  global cells registers block
  set new_cells {}
  foreach cell $cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_c$name"]
    lappend new_cells $inst
    foreach connection [split $connections " "] {
      set equal [string first = $connection]
      set pin [string range $connection 0 [expr {$equal - 1}]]
      [$inst findITerm $pin] connect [cone_net [string range $connection [expr {$equal + 1}] end]]
    }
  }

  foreach register $registers {
    set d [iterm_of [lindex $register 0] D]
    touch [$d getNet]
    $d disconnect
    $d connect [cone_net [lindex $register 2]]
  }
  return $new_cells
}

# Gates that drive nothing now are the old cones: they go, with their nets.
proc eco_remove_dead {} {
  global block touched
  set removed {}
  while {[llength [set dead [dead_gates]]] > 0} {
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          touch $net
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $removed] dead gates removed"
  return $removed
}
