# Steps of the layout flow that use the router's own commands and options.
# The flow calls these procedures by name; another tool gets its own file.

# Port buffers stay through later repairs.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repairs may only add buffers and resize cells.
proc keep_logic {} {
  set_opt_config -keep_logic 1
}

# Slew and capacitance repair, also on nets from inputs under case analysis
# (scan_en in the functional mode).
proc repair_design_all_ports {} {
  repair_design -case_ports
}

# Skew of the built tree evened out.
proc even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Setup and hold repaired in one step on extracted wires.
proc repair_extracted {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# ECO repairs that move no existing cell.
proc repair_hold_in_place {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}

proc repair_setup_in_place {} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_remap
}

# The router's rule check alone, written to a report.
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Extraction rules that the router's own repairs on extracted wires read.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Clock tree whose skew is bounded, so the builder spends none of it on timing.
proc build_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# Parasitics extracted for the router's timer.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
