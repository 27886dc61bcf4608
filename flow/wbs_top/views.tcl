source flow/wbs_top/setup.tcl
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set views $::env(LAYOUT_DIR)

read_db $::env(DB_FILE)

# one corner a session, or every view gets the slow corner's clock to output
foreach group [list INVBUF_%_${corner}_nldm_220122.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                 AO_%_${corner}_nldm_211120.lib.gz OA_%_${corner}_nldm_211120.lib.gz \
                 SEQ_%_${corner}_nldm_220123.lib] {
  foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $buffer_lib
read_liberty $::env(PARTITION_LIB_$corner)

# The driving cells are left out, because the model would count them into
# every arc, and so is case analysis on scan_en, so that the scan arcs reach
# the level above.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set sdc $views/${design}_$corner.sdc
set target [open $sdc w]
foreach line [split $constraints "\n"] {
  set command [string trim $line]
  if {[string match set_driving_cell* $command] ||
      ([string match set_case_analysis* $command] && [string match {*get_ports scan_en]*} $command])} {
    continue
  }
  puts $target $line
}
close $target
set ::clock_tree_built 1
read_sdc $sdc

source flow/common/rc.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
