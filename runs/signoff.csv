name,figure,value
wbs_channel,bench_cycles,7242
wbs_channel,bench_demand_link_lines_per_kcycle,495
wbs_channel,bench_flush_link_lines_per_kcycle,211
wbs_channel,bench_intake_lines_per_kcycle,1000
wbs_channel,bench_link_lines_per_kcycle,499
wbs_channel,cell_area_um2,5055.08
wbs_channel,core_area_um2,8080
wbs_channel,die_area_um2,8485.68
wbs_channel,excepted_endpoints,1292
wbs_channel,exceptions,8
wbs_channel,hold_slack_ns,0.007792
wbs_channel,max_delays_ns,1
wbs_channel,period_ns,1.111
wbs_channel,power_mw,6.22858
wbs_channel,setup_slack_ns,0.085639
wbs_channel,synth_cells,23788
wbs_channel,timed_endpoints,34564
wbs_channel,wire_length_um,211808
wbs_top,bench_cycles,7242
wbs_top,bench_demand_link_lines_per_kcycle,495
wbs_top,bench_flush_link_lines_per_kcycle,211
wbs_top,bench_intake_lines_per_kcycle,1000
wbs_top,bench_link_lines_per_kcycle,499
wbs_top,cell_area_um2,11411.8
wbs_top,core_area_um2,69528.6
wbs_top,die_area_um2,72640.8
wbs_top,excepted_endpoints,952
wbs_top,exceptions,16
wbs_top,hold_slack_ns,0.002129
wbs_top,max_delays_ns,11
wbs_top,period_ns,1.111
wbs_top,setup_slack_ns,0
wbs_top,synth_cells,36677
wbs_top,timed_endpoints,65667
wbs_top,wire_length_um,1.13172e+06
