set design wbs_channel
set macro_lefs {}
set macro_libs {}

# floorplan
set utilization 0.58
set aspect_ratio 0.6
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
