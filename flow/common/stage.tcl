proc save_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}

proc load_stage {name} {
  read_db $::env(LAYOUT_DIR)/$name.odb
}

# a constraint that names nothing is an error, not a warning
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -line {not found|does nothing|matches nothing} $log]
  if {$misses > 0} {
    error "constraints: $misses commands of $sdc name nothing"
  }
}
