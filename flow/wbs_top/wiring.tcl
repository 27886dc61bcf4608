# violations in a router report, and the signal nets that they name
proc route_violations {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "route: $path holds no violation that can be read"
  }
  set nets {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  list $markers $nets
}

# Detailed routing, then the antenna check. A violation
# that the router leaves fixed in place, such as a wire run into a macro's
# supply pin beside its own pin, is mended by taking up its nets' wires and
# routing them again, for a few rounds at most. Returns the violations left.
proc route_and_mend {drc_report seconds} {
  set block [ord::get_db_block]
  route_details $drc_report $seconds
  lassign [route_violations $drc_report] markers nets
  for {set round 1} {$markers > 0 && [llength $nets] > 0 && $round <= 3} {incr round} {
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    route_details $drc_report $seconds
    set rerouted [llength $nets]
    lassign [route_violations $drc_report] markers nets
    puts "route: mend round $round, $rerouted nets routed again, $markers violations left"
  }
  set antennas [check_antennas -report_file [string map {.drc.rpt .antenna.rpt} $drc_report]]
  if {$antennas > 0} {
    error "route: $antennas antenna violations"
  }
  if {$markers > 0} {
    puts "route: $markers violations left, no antenna violations"
  } else {
    puts "route: no violations, no antenna violations"
  }
  return $markers
}
