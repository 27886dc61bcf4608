source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl
source flow/wbs_top/wiring.tcl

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
route_and_mend $::env(LAYOUT_DIR)/route.drc.rpt 2400

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# routed database, before the repair on extracted parasitics
write_hold_record $::env(LAYOUT_DIR)/route.cells $::env(LAYOUT_DIR)/grt.cells [instance_names] route
save_stage route
