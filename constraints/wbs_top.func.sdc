# times in ps, loads in fF

# clocks
create_clock -name cache_clk -period 1111 [get_ports cache_clk]
create_clock -name ch_clk0 -period 1250 [get_ports ch_clk0]
create_clock -name ch_clk1 -period 1250 [get_ports ch_clk1]
create_clock -name ch_clk2 -period 1250 [get_ports ch_clk2]
create_clock -name ch_clk3 -period 1250 [get_ports ch_clk3]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the buffer macros have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# mode: functional
# scan_mode selects the functional clocks at every mux and scan_en is low; the shift mode has its own file
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The integration notes require scan_clk to be held low outside scan shift. Each mux is built of gates that
# also join scan_clk and the functional clock in one term, so a toggling input there would be timed as a clock gate.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# intake and lookup: cache neighbour, 500 ps each way
set cache_side [at_mean_arrival cache_clk]
set cache_inputs [get_ports {wbd_valid wbd_addr* wbd_data* wbd_last wbf_valid wbf_addr* wbf_data* wbf_last lkp_valid lkp_addr*}]
set cache_outputs [get_ports {wbd_ready wbf_ready lkp_ready lkp_rsp_*}]
set_input_delay {*}$cache_side -max 500 $cache_inputs
set_input_delay {*}$cache_side -min 0 $cache_inputs
set_output_delay {*}$cache_side -max 500 $cache_outputs
set_output_delay {*}$cache_side -min 0 $cache_outputs

# channel links: adjacent controller, 500 ps each way
foreach channel {0 1 2 3} {
  set channel_side [at_mean_arrival ch_clk$channel]
  set channel_inputs [get_ports "ch${channel}_credit ch${channel}_bank_idle* ch${channel}_rd_latency*"]
  set channel_outputs [get_ports "ch${channel}_valid ch${channel}_first ch${channel}_class ch${channel}_addr* ch${channel}_data*"]
  set_input_delay {*}$channel_side -max 500 $channel_inputs
  set_input_delay {*}$channel_side -min 0 $channel_inputs
  set_output_delay {*}$channel_side -max 500 $channel_outputs
  set_output_delay {*}$channel_side -min 0 $channel_outputs
}

# register port: control fabric, 5 ns each way
set apb_side [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan ports, unused in functional operation but timed
set_input_delay {*}$cache_side -max 500 [get_ports scan_in*]
set_input_delay {*}$cache_side -min 0 [get_ports scan_in*]
set_output_delay {*}$cache_side -max 500 [get_ports scan_out*]
set_output_delay {*}$cache_side -min 0 [get_ports scan_out*]

# raw resets
# each is asserted asynchronously and released through a two-flop synchronizer in its own clock, so only a bound is
# kept; the zero input delay in its own clock gives the bound a start point
set_input_delay -clock cache_clk 0 [get_ports cache_rst_n]
foreach channel {0 1 2 3} {
  set_input_delay -clock ch_clk$channel 0 [get_ports ch_rst_n$channel]
}
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set fast_resets [get_ports {cache_rst_n ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3}]
# reset assertion bound, one cycle of the faster clocks
set_max_delay -ignore_clock_latency 1000 -from $fast_resets
# release is resynchronized, so no hold check
set_false_path -hold -from $fast_resets
# register file reset bound, one apb_clk cycle
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
# release is resynchronized, so no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# scan links between cache_clk and the channel clocks
# The partitions hold every functional crossing, so at this level only the scan links from a cache_clk lockup latch
# into a partition's ch_clk segment pass between these clocks. They carry nothing while scan_en is low, and a bound of
# one cycle of the faster clock keeps them short.
foreach channel {0 1 2 3} {
  # scan link into the ch_clk segment of each partition
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks cache_clk] -to [get_clocks ch_clk$channel]
  # asynchronous clocks, so no hold check
  set_false_path -hold -from [get_clocks cache_clk] -to [get_clocks ch_clk$channel]
}

# crossings between apb_clk and cache_clk in the register file
# configuration words and counter snapshots are held while a synchronized toggle qualifies them, so each
# direction is bounded by the shorter period and has no hold check
# configuration push and snapshot request
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks cache_clk]
# held configuration, toggle qualified
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks cache_clk]
# snapshot data and acknowledge back
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cache_clk] -to [get_clocks apb_clk]
# held snapshot, toggle qualified
set_false_path -hold -from [get_clocks cache_clk] -to [get_clocks apb_clk]
