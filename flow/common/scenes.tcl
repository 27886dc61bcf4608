set kit $::env(PLATFORM_DIR)

# every corner of the kit; the scenes below take each corner's libraries by file
set corner_libs {}
foreach corner $corners {
  foreach group [list INVBUF_%_${corner}_nldm_220122.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                   AO_%_${corner}_nldm_211120.lib.gz OA_%_${corner}_nldm_211120.lib.gz \
                   SEQ_%_${corner}_nldm_220123.lib] {
    foreach vt {RVT LVT SLVT} {
      set lib $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
      read_liberty $lib
      dict lappend corner_libs $corner $lib
    }
  }
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}]

# each mode's constraints; they are read again once the clock tree stands
proc read_modes {mode_sdcs} {
  foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    read_constraints $sdc
  }
  set_mode [lindex $mode_sdcs 0]
}

# one scene for each mode and corner, the main mode's slow corner first
proc define_scenes {modes} {
  global corners corner_libs
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
  }
  set_mode [lindex $modes 0]
}

proc scene_slack {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [$path slack]]]
}

proc report_scenes {path} {
  set report [open $path w]
  puts $report [format "%-10s %10s %10s" scene setup_ps hold_ps]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "%-10s %10s %10s" $name [scene_slack $name max] [scene_slack $name min]]
  }
  close $report
  set file [open $path]
  puts -nonewline [read $file]
  close $file
}
