set design wbs_channel
set macro_lefs {}
set macro_libs {}

# floorplan
set utilization 0.58
# low and wide, so that the strip is 6 to 1 with the north band that the top needs
set aspect_ratio 0.44
set core_margin 1.08
set site asap7sc7p5t
set tap_distance 25

# pins by edge, west to east or south to north
set north_layer M5
set east_layer M4
set south_layer M5
set north_west {scan_mode scan_en scan_in* scan_out* cache_rst_n in_*}
set north_clock cache_clk
set north_east {lk_* rate_*}
set east_read buf_rdata
set east_middle {buf_ren buf_raddr* buf_wen buf_waddr*}
set south_west {ch_rst_n ch_credit ch_bank_idle* ch_rd_latency*}
set south_clock ch_clk
set south_east {ch_valid ch_first ch_class ch_addr* ch_data*}

# power grid
set supply_pin_layer M6

# placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set clock_layer M5
set place_density 0.66
set scan_enable scan_en

# scan chains
set scan_chains 16
set scan_trees {ch_clk cache_clk}
set lockup_cell DLLx1_ASAP7_75t_R
set first_stage_pattern *_sync.stage1*
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# corners and modes
set corners {SS TT FF}
set modes {func shift}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 50
set clock_sink_slew 60

# hold
set hold_margin 10
set hold_share_limit 0.08
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_read_data_cell HB3xp67_ASAP7_75t_R
set hold_input_cell HB2xp67_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set hold_inputs {in_req_addr* in_req_class lk_addr* rate_flush* ch_credit ch_bank_idle* ch_rd_latency*}

# routing
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
