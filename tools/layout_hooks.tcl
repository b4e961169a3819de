# Layout steps that use the layout tool's own commands, for the stage scripts in flow/

# Wire estimates from the kit's extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Extraction for timing
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Extraction as the repair rounds on the routed block price it
# The rounds price exactly only the nets that can decide timing, and the rest quickly.
proc extract_as_repair {args} {
  extract_parasitics -for_timing -selective {*}$args
}

# Inputs of a gate on one net, timed one by one
# The layout tool times inputs of a gate that carry one signal as switching together, which
# makes their early edges sooner and their late ones later; the open timer of the sign-off
# command times each on its own.
proc time_joint_inputs_apart {} {
  set_joint_inputs 0
}

# Port buffers kept through the later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Clock tree with a skew bound, and gates copied for branches that span far
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -clone_clock_gates
}

# Routing layers kept by net
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Nets that left their kept layers, by name
proc nets_off_layers {report} {
  report_net_routing -violators > $report
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[lindex $line end] eq "off_layers"} {
      lappend names [lindex $line 0]
    }
  }
  close $handle
  return $names
}

# Repair on the routed block, in rounds that route and extract again
proc repair_routed_block {extraction setup_margin hold_margin} {
  repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin $hold_margin
}

# Router markers left after the repair, and wiring faults
# Mending the markers also opens rings of wire, which the wiring check counts as faults.
proc finish_routed_block {} {
  finish_route
}

proc wiring_faults {} {
  check_wiring
}
