# times in ps, loads in fF

# clocks
create_clock -name cache_clk -period 1111 [get_ports cache_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode: functional
# scan_mode and scan_en are held low in functional operation; the shift mode has its own file
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set cache_side [at_mean_arrival cache_clk]
set channel_side [at_mean_arrival ch_clk]

# intake, lookup and rate ports: top register to partition register, half a cycle each side
set cache_inputs [get_ports {cache_rst_n in_req_* lk_valid lk_addr* rate_flush*}]
set cache_outputs [get_ports {in_commit in_rtn_* lk_hit rate_latency* rate_sent_*}]
set_input_delay {*}$cache_side -max 500 $cache_inputs
set_input_delay {*}$cache_side -min 0 $cache_inputs
set_output_delay {*}$cache_side -max 500 $cache_outputs
set_output_delay {*}$cache_side -min 0 $cache_outputs

# buffer read data: macro clock-to-output (typical view, derated) and the wire to the buffer edge
set_input_delay {*}$cache_side -max 450 [get_ports buf_rdata*]
set_input_delay {*}$cache_side -min 0 [get_ports buf_rdata*]

# buffer read address: sampled by the macros at the next rising edge
set_output_delay {*}$cache_side -max 500 [get_ports {buf_ren buf_raddr*}]
set_output_delay {*}$cache_side -min 0 [get_ports {buf_ren buf_raddr*}]

# buffer write address and enable: sampled by the macros on the falling edge, so 250 ps are left inside the partition
set_output_delay {*}$cache_side -clock_fall -max 305 [get_ports {buf_wen buf_waddr*}]
set_output_delay {*}$cache_side -clock_fall -min 0 [get_ports {buf_wen buf_waddr*}]

# channel link: the top's 500 ps budget plus its port buffers
set channel_inputs [get_ports {ch_rst_n ch_credit ch_bank_idle* ch_rd_latency*}]
set channel_outputs [get_ports {ch_valid ch_first ch_class ch_addr* ch_data*}]
set_input_delay {*}$channel_side -max 550 $channel_inputs
set_input_delay {*}$channel_side -min 0 $channel_inputs
set_output_delay {*}$channel_side -max 550 $channel_outputs
set_output_delay {*}$channel_side -min 0 $channel_outputs

# scan ports, unused in functional operation but timed
set_input_delay {*}$cache_side -max 500 [get_ports scan_in*]
set_input_delay {*}$cache_side -min 0 [get_ports scan_in*]
set_output_delay {*}$cache_side -max 500 [get_ports scan_out*]
set_output_delay {*}$cache_side -min 0 [get_ports scan_out*]

# crossings between cache_clk and ch_clk
# every such path ends on a two-flop synchronizer or on a crossing FIFO word that is read only after its
# Gray write pointer has passed a synchronizer, so each direction is bounded below the shorter period and
# has no hold check
# write pointer, FIFO words, reset request and report acknowledge
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cache_clk] -to [get_clocks ch_clk]
# held or Gray coded, synchronized before use
set_false_path -hold -from [get_clocks cache_clk] -to [get_clocks ch_clk]
# sent pointer, reset states, bank idle and the latency report
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ch_clk] -to [get_clocks cache_clk]
# held or Gray coded, synchronized before use
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks cache_clk]
