source flow/wbs_channel/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl

load_stage cts
source flow/common/scenes.tcl
set ::clock_tree_built 1
read_modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
define_scenes $modes
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# hold groups before repair
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen when the constraints are read: they are read again once the wires
# are estimated, or the ports are timed from a register that only looked central.
estimate_parasitics -placement
read_modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
report_hold_groups $::env(LAYOUT_DIR)/hold.groups.rpt $hold_margin

# Every input port group misses hold by 10 to 40 ps, since the constraints
# give it no minimum delay outside. One delay cell a port, ahead of the
# fanout, serves all of a port's registers: buf_rdata alone fans out to the
# sixteen FIFO words.
unset_dont_use [get_lib_cells $hold_cells]
set before [instance_names]
set delayed [delay_inputs buf_rdata* $hold_read_data_cell]
incr delayed [delay_inputs $hold_inputs $hold_input_cell]
set buffered [buffer_bare_inputs $port_buffer {cache_clk ch_clk}]
puts "hold: $delayed input ports delayed, $buffered others buffered"

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_hold_groups $::env(LAYOUT_DIR)/hold.inputs.rpt $hold_margin

# every scene at once, so a buffer bought at one corner is seen at the others
repair_hold_paths $hold_margin
detailed_placement
check_placement -verbose

# the buffers that carry the delay cells' fanout count as hold cells too, the port buffers do not
write_hold_record $::env(LAYOUT_DIR)/hold.cells $::env(LAYOUT_DIR)/cts.cells $before hold * port_buffer_*

estimate_parasitics -placement
report_hold_groups $::env(LAYOUT_DIR)/hold.left.rpt
report_scenes $::env(LAYOUT_DIR)/hold.scenes.rpt
save_stage hold
