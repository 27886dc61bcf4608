set kit $::env(PLATFORM_DIR)

# slow corner, the only one timed before the clock tree
foreach group {INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
               AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
               SEQ_%_SS_nldm_220123.lib} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# the kit's own bars, and flops that have no scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}]
