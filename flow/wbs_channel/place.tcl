source flow/wbs_channel/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl

load_stage pdn
source flow/common/kit.tcl
read_constraints $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
check_endpoints
save_stage global_place

# detailed placement
detailed_placement
check_placement -verbose
check_macros
check_supplies

# slow corner, ideal clocks
estimate_parasitics -placement
report_stage_timing place

write_verilog $::env(LAYOUT_DIR)/place.v
save_stage place
