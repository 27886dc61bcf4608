set design wbs_top
set partition wbs_channel
set buffer_macro fakeregfile_64x64
set buffer_lib $::env(PLATFORM_DIR)/lib/NLDM/$buffer_macro.lib
set macro_lefs [list $::env(PLATFORM_DIR)/lef/$buffer_macro.lef $::env(PARTITION_LEF)]
set macro_libs [list $buffer_lib $::env(PARTITION_LIB)]

# floorplan
set site asap7sc7p5t
set core_margin 2.16
set west_end 14.0
set plain_channel 12.0

# The channel ports' buffers and their hold repair at FF left 2,446 router
# violations in eight rows beneath u_channel0, and none in sixteen.
set south_rows 16
set tap_distance 25

# buffer pair, west to east: partition edge, near column, pin channel, far column, gap, and mirrored
set partition_gap 4.32
set pin_channel 3.24
set pair_gap 2.16
set macro_halo 1.08

# north band: 993 nets cross the cut above u_channel1 (two 256-bit beat
# buses, the pair's lookup data, requests, rate links and scan). Given 75% of
# the M2, M4 and M6 tracks, the global route asked 17% more than the router
# had at the busiest full cut of the band, and given 64%, still 2% more at
# one cut, so the nets get 0.64 / 1.02 of the tracks. The cache_clk trunk and
# its repeaters take 4 um more.
# After scan, the clock trees and repair, 2,044 nets crossed the strip centre,
# where the band then had 2,090 tracks, because both intake skids were placed
# east of the centre and the demand data crossed it twice. Holding the skids
# in regions on their own side doubled the demand of the placement-stage
# global route, so the band is sized for half its tracks instead.
set band_nets 993
set band_track_use 0.45
set band_layers {M2 M4 M6}
set clock_trunk_height 4.0

# The register file and rate controller are fenced at the west end, half
# full at the start to leave room for repair. The staging is left to the
# placer: fenced beside its macros, it overfilled the band above them.
set west_end_cells {u_control.*}
set fence_utilization 0.5

# pins
set north_layer M5
set south_layer M5
set west_layer M4
set north_pin_pitch 0.192
set north_order {
  wbd_valid wbd_ready wbd_last wbd_addr* wbd_data*
  wbf_valid wbf_ready wbf_last wbf_addr* wbf_data*
  lkp_valid lkp_ready lkp_addr*
  lkp_rsp_valid lkp_rsp_hit lkp_rsp_last lkp_rsp_data*
}

# The west pins are packed from the top, the APB port first, so that the bus
# meets the fence from the side rather than up through its lower edge.
set west_pin_pitch 0.432
set west_order {
  cache_clk cache_rst_n
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*
  apb_prdata* apb_pready apb_pslverr
  scan_clk scan_mode scan_en scan_in* scan_out*
}
set scan_enable scan_en

# power grid
set supply_pin_layer M9

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_layer M6

# The intake's cells below the north pins filled the band's centre to the
# placement target of 0.60 and left a few of its columns short of tracks by
# 1 to 2%, so the target is 0.55.
set place_density 0.55

# The intake skids and the lookup's snapshot of them stand below the north
# pins, and each of their flops drives the four buffer stagings and the
# lookup compare. Routed at the band's density, their columns had more nets
# than tracks, so their cells keep free sites on both sides.
set padded_cells {u_intake.u_demand_skid.* u_intake.u_flush_skid.* u_lookup.u_skid_snapshot.*}
set cell_padding 4

proc pad_band_cells {} {
  global padded_cells cell_padding
  set_placement_padding -instances [get_cells $padded_cells] -left $cell_padding -right $cell_padding
}

# Long top nets run in the band on M4 and M6 and drop on M5, so signal wires
# are estimated on M4 and M5 rather than at the kit's mean of all layers.
set signal_wire_layers {M4 M5}

# scan chains: each runs through the register file's flops, the top's
# cache_clk flops and then the four partitions
set scan_chains 16
set scan_clock_ports {apb_clk cache_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3}
set sliced_trees {apb_clk cache_clk}
set lockup_cell DLLx1_ASAP7_75t_R
set first_stage_pattern *_sync.stage1*
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# setup repair aims past zero for the clock tree and routes to come, and the
# threshold swaps it makes stay under the specification's SLVT share
set setup_margin 20
set slvt_share_limit 0.28

# corners and modes
set corners {SS TT FF}
set modes {func shift}

# cache_clk trunk and H-tree
# The trunk runs in the band's lowest free rows and the H drops straight onto
# each partition's pin. Repeaters stand at most trunk_step apart.
# Every clock cell of the top is SLVT, because at SS cell delay is most of
# the way from the pin to a sink and the SLVT cells are 16 to 17% faster.
# The gates, muxes and delay buffers are SLVT too, so that every clock path
# scales alike from SS to FF and shift-mode hold between the trees holds.
# A BUFx6f took about 120 ps to drive the four read clock pins of a channel.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 110.0
set trunk_rise 1.35
set trunk_layers M5-M6
set trunk_rule clock_double
set rclk_buffer BUFx12f_ASAP7_75t_SL
set wclk_inverter INVx8_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set clock_sink_slew 60

# The leaves aim at 55 ps of slew at SS rather than the libraries' 33 ps,
# which takes a level out of the trees behind the staging's clock gates.
set clock_load_ratio 1.0
set balance_buffer BUFx4f_ASAP7_75t_SL
set balance_tolerance 12
set register_target_cap 560

# hold
set hold_margin 10
set hold_share_limit 0.10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# Given every track, the global route left the detailed router thousands of
# violations at the band's centre. Holding back a fifth of each layer left
# 5,047 against 7,237 on an otherwise equal trial.
set route_adjustment 0.2
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
