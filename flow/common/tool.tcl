# commands whose options differ between layout tools
# Each proc below keeps to OpenROAD's own options. A file named by
# LAYOUT_HOOKS may define them again with a tool's further bounds.

proc build_clock_trees {bounds args} {
  clock_tree_synthesis {*}$args
}

# setup repair on every failing end, or only on clocks within reach of their target
proc repair_setup_paths {scope} {
  repair_timing -setup -skip_buffer_removal
}

proc repair_hold_paths {margin} {
  repair_timing -hold -hold_margin $margin
}

proc route_details {drc_report seconds} {
  detailed_route -output_drc $drc_report
}

# layers and matched lengths for nets of a hand-built clock trunk
# OpenROAD takes these from the clock layers and the tree's own rule.
proc hold_net_layers {layers nets} {
  puts "clock wires: [llength $nets] trunk nets on the clock layers"
}

proc match_net_lengths {tolerance nets} {
  puts "clock wires: [llength $nets] leaf nets unmatched"
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
