source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl

load_stage cts
pad_band_cells
source flow/wbs_top/scenes.tcl
set ::clock_tree_built 1
set mode_sdcs [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
read_modes $mode_sdcs
define_scenes $modes
source flow/common/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# hold groups before repair, with the port budgets taken from the estimated tree
estimate_parasitics -placement
read_modes $mode_sdcs
report_hold_groups $::env(LAYOUT_DIR)/hold.groups.rpt $hold_margin

# every scene at once, so a buffer bought at one corner is seen at the others
unset_dont_use [get_lib_cells $hold_cells]
set before [instance_names]
repair_hold_paths $hold_margin
detailed_placement
check_placement -verbose
write_hold_record $::env(LAYOUT_DIR)/hold.cells $::env(LAYOUT_DIR)/cts.cells $before hold

estimate_parasitics -placement
report_hold_groups $::env(LAYOUT_DIR)/hold.left.rpt
report_scenes $::env(LAYOUT_DIR)/hold.scenes.rpt
save_stage hold
