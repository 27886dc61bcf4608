source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/timing.tcl
source flow/common/tool.tcl

load_stage hold
pad_band_cells
source flow/wbs_top/scenes.tcl
set ::clock_tree_built 1
set mode_sdcs [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
read_modes $mode_sdcs
define_scenes $modes
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
unset_dont_use [get_lib_cells $hold_cells]

# global route, which stops on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(LAYOUT_DIR)/grt.congestion.rpt
estimate_parasitics -global_routing
read_modes $mode_sdcs
report_scenes $::env(LAYOUT_DIR)/grt.before.rpt
report_hold_groups $::env(LAYOUT_DIR)/grt.groups.rpt $hold_margin

# repair on routed estimates
global_route -start_incremental
set before [instance_names]
# Only cells of failing paths are changed, and the ch_clk groups, whose
# only misses are the scan links into the partitions, are left alone.
repair_setup_paths failing
repair_hold_paths $hold_margin
detailed_placement
global_route -end_incremental

# Top nets run for hundreds of microns on M4 to M7, so antenna diodes go in
# on the global route, ahead of detailed routing.
repair_antennas -iterations 3
check_placement -verbose
write_hold_record $::env(LAYOUT_DIR)/grt.cells $::env(LAYOUT_DIR)/hold.cells $before grt

estimate_parasitics -global_routing
report_scenes $::env(LAYOUT_DIR)/grt.scenes.rpt
report_stage_timing grt
save_stage grt
