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
