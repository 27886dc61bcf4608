source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl

load_stage grt
source flow/wbs_top/scenes.tcl
set ::clock_tree_built 1
read_modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
define_scenes $modes
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# detailed route
# The router stops on its own when it judges the violations left fixed in
# place, so it gets a time limit to keep trying new starts while they gain.
set route_time_limit 2400
route_details $::env(LAYOUT_DIR)/route.drc.rpt $route_time_limit
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/route.antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}
set report [open $::env(LAYOUT_DIR)/route.drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "route: route.drc.rpt holds no violation that can be read"
}
# A top with violations left is still filled and written, so that its GDS
# and sign-off show them; the count stands in the log and the report.
if {$markers > 0} {
  puts "route: $markers violations left, no antenna violations"
} else {
  puts "route: no violations, no antenna violations"
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# final database
write_verilog $::env(LAYOUT_DIR)/final.v
write_hold_record $::env(LAYOUT_DIR)/final.cells $::env(LAYOUT_DIR)/grt.cells [instance_names] route
save_stage route
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
