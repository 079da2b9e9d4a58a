# C-stepping netlist: the A-stepping's synthesized netlist with the changed registers' cones of
# the patched netlist, as the layout ECO brings them into the routed B-stepping

source [file join [file dirname [info script]] lib.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(ECO_C_BASE_NETLIST)
link_design ccp
set block [ord::get_db_block]

# no clock network before layout
set clock_cells [dict create]
source [file join [file dirname [info script]] eco_c_edit.tcl]

if {[llength [dead_gates]] > 0} {
  error "eco: [llength [dead_gates]] gates of the synthesized netlist drive nothing before the edit"
}

# the new register as the patched netlist has it, on its clock
foreach register $registers {
  lassign $register name kind source master_name clock
  if {$kind ne "new"} {
    continue
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$flop findITerm CLK] connect [cone_net $clock]
  [$flop findITerm QN] connect [odb::dbNet_create $block "eco_c_[string map {$ _ . _} $name]_qn"]
  puts "eco: added $name ($master_name)"
}

eco_add_cone
eco_remove_dead

write_verilog $::env(ECO_C_NETLIST)
