proc report_stage_timing {name} {
  set path $::env(LAYOUT_DIR)/$name.timing.rpt
  report_worst_slack -max -digits 1 > $path
  report_tns -digits 1 >> $path
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format end >> $path
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $path
}
