source flow/wbs_channel/setup.tcl
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set views $::env(LAYOUT_DIR)

read_db $::env(PARTITION_DB)

# one corner a session, or every view gets the slow corner's clock to output
foreach group [list INVBUF_%_${corner}_nldm_220122.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                 AO_%_${corner}_nldm_211120.lib.gz OA_%_${corner}_nldm_211120.lib.gz \
                 SEQ_%_${corner}_nldm_220123.lib] {
  foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}

# The driving cell is left out, because the timing model would count it into every arc.
set source [open $::env(PARTITION_SDC)]
set constraints [read $source]
close $source
set sdc $views/$design.views.sdc
set target [open $sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
read_sdc $sdc

source flow/common/rc.tcl
estimate_parasitics -placement

set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/$design.$suffix.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
