set top $::env(TOP)
set out $::env(OUT_DIR)
set kit $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner in three thresholds, macros last because the first library sets the units
foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the kit's own bars, and every flop without a scan twin; scan flops come in at the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*
              DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHLx* DLLx*}

# registers stay one to one with the RTL and keep its polarity, so the
# sign-off's comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# 5% of late derate on top of the constraints leaves room for what placement loses
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
report_self_check > $out/self_check.rpt
