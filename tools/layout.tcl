# laypnr's own options on the flow's portable commands
# flow/common/tool.tcl names each proc and what it does.

proc build_clock_trees {bounds args} {
  set options [list -max_skew [dict get $bounds max_skew] -max_sink_slew [dict get $bounds sink_slew]]
  if {[dict exists $bounds load_ratio]} {
    lappend options -load_ratio [dict get $bounds load_ratio]
  }
  clock_tree_synthesis {*}$args {*}$options
}

proc repair_setup_paths {scope} {
  if {$scope eq "failing"} {
    repair_timing -setup -skip_buffer_removal -few_cells -within_reach
  } else {
    repair_timing -setup -skip_buffer_removal
  }
}

proc repair_hold_paths {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc route_details {drc_report seconds} {
  detailed_route -output_drc $drc_report -droute_time_limit $seconds
}

proc hold_net_layers {layers nets} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets $net]
  }
}

proc match_net_lengths {tolerance nets} {
  set_net_routing -match_length $tolerance [get_nets $nets]
}
