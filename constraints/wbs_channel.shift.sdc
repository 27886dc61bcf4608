# times in ps, loads in fF

# clocks
# in shift mode the top's muxes drive both clock ports from scan_clk
create_clock -name scan_clk -period 10000 [get_ports {cache_clk ch_clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode: scan shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# every data port on scan_clk, with the functional budgets
set data_inputs [get_ports {cache_rst_n ch_rst_n in_req_* lk_valid lk_addr* rate_flush* buf_rdata* ch_credit ch_bank_idle* ch_rd_latency* scan_in*}]
set data_outputs [get_ports {in_commit in_rtn_* lk_hit rate_latency* rate_sent_* buf_ren buf_raddr* buf_wen buf_waddr* ch_valid ch_first ch_class ch_addr* ch_data* scan_out*}]
set_input_delay {*}$scan_side -max 500 $data_inputs
set_input_delay {*}$scan_side -min 0 $data_inputs
set_output_delay {*}$scan_side -max 500 $data_outputs
set_output_delay {*}$scan_side -min 0 $data_outputs
