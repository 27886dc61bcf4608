# times in ps, loads in fF

# clocks
# every functional clock input is replaced by scan_clk at its mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# mode: scan shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# functional clocks held low
# The integration notes require the functional clocks to be held low in scan shift. Each mux is built of gates that
# also join scan_clk and the functional clock in one term, so a toggling input there would be timed as a clock gate.
set_case_analysis 0 [get_ports {cache_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3 apb_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# every data port on scan_clk
set data_inputs [get_ports {wbd_valid wbd_addr* wbd_data* wbd_last wbf_valid wbf_addr* wbf_data* wbf_last lkp_valid lkp_addr* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in*}]
set data_outputs [get_ports {wbd_ready wbf_ready lkp_ready lkp_rsp_* apb_prdata* apb_pready apb_pslverr scan_out*}]
foreach channel {0 1 2 3} {
  lappend data_inputs {*}[get_ports "ch${channel}_credit ch${channel}_bank_idle* ch${channel}_rd_latency*"]
  lappend data_outputs {*}[get_ports "ch${channel}_valid ch${channel}_first ch${channel}_class ch${channel}_addr* ch${channel}_data*"]
}
set_input_delay {*}$scan_side -max 500 $data_inputs
set_input_delay {*}$scan_side -min 0 $data_inputs
set_output_delay {*}$scan_side -max 500 $data_outputs
set_output_delay {*}$scan_side -min 0 $data_outputs

# raw resets reach only the synchronizers that scan_mode holds off
set idle_inputs [get_ports {cache_rst_n ch_rst_n0 ch_rst_n1 ch_rst_n2 ch_rst_n3 apb_rst_n}]
set_input_delay {*}$scan_side -max 500 $idle_inputs
set_input_delay {*}$scan_side -min 0 $idle_inputs
