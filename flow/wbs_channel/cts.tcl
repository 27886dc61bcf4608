source flow/wbs_channel/setup.tcl
source flow/common/stage.tcl
source flow/common/timing.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl

load_stage scan
source flow/common/scenes.tcl
set mode_sdcs [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
read_modes $mode_sdcs
define_scenes $modes
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# trees of cache_clk and ch_clk
estimate_parasitics -placement
build_clock_trees [dict create max_skew $clock_max_skew sink_slew $clock_sink_slew] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $mode_sdcs
report_clock_latency

# the setup repair also mends hold that its own moves break, so its hold cells go on record too
set before [instance_names]
repair_setup_paths all
detailed_placement
check_placement -verbose
write_hold_record $::env(LAYOUT_DIR)/cts.cells "" $before cts

estimate_parasitics -placement
report_scenes $::env(LAYOUT_DIR)/cts.scenes.rpt
report_stage_timing cts
save_stage cts
