name,figure,value
wbs_channel,bench_cycles,7269
wbs_channel,bench_demand_link_lines_per_kcycle,495
wbs_channel,bench_flush_link_lines_per_kcycle,211
wbs_channel,bench_intake_lines_per_kcycle,1000
wbs_channel,bench_link_lines_per_kcycle,499
wbs_channel,cell_area_um2,4848.05
wbs_channel,core_area_um2,7802.08
wbs_channel,die_area_um2,8220.93
wbs_channel,excepted_endpoints,1292
wbs_channel,exceptions,8
wbs_channel,hold_slack_ns,0.00809
wbs_channel,max_delays_ns,1
wbs_channel,period_ns,1.111
wbs_channel,power_mw,5.90357
wbs_channel,setup_slack_ns,0.072948
wbs_channel,synth_cells,22719
wbs_channel,timed_endpoints,33796
wbs_channel,wire_length_um,201554
wbs_top,bench_cycles,7269
wbs_top,bench_demand_link_lines_per_kcycle,495
wbs_top,bench_flush_link_lines_per_kcycle,211
wbs_top,bench_intake_lines_per_kcycle,1000
wbs_top,bench_link_lines_per_kcycle,499
wbs_top,cell_area_um2,11300.6
wbs_top,core_area_um2,71570.5
wbs_top,die_area_um2,74942.8
wbs_top,excepted_endpoints,954
wbs_top,exceptions,16
wbs_top,hold_slack_ns,0.01693
wbs_top,max_delays_ns,11
wbs_top,period_ns,1.111
wbs_top,power_mw,141.063
wbs_top,setup_slack_ns,0
wbs_top,synth_cells,36719
wbs_top,timed_endpoints,65607
wbs_top,wire_length_um,1.12495e+06
