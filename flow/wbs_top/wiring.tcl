# V1 keep-outs around the power grid's V1 arrays
# The rails meet the M5 straps through V1 arrays whose M2 ends 2 nm past
# their outer cuts. The rules then ask 30 nm corner to corner from any other
# V1 without an M2 end-cap (V1.S.3), which the router's LEF does not hold, so
# blockages 30 nm wider than each array stand during detailed routing.
proc add_cut_keepouts {} {
  set block [ord::get_db_block]
  set cut_layer [[[ord::get_db] getTech] findLayer V1]
  set clearance [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set xs {}
        set ys {}
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $cut_layer} {
            lappend xs [$shape xMin] [$shape xMax]
            lappend ys [$shape yMin] [$shape yMax]
          }
        }
        if {[llength $xs] > 0} {
          lappend blockages [odb::dbObstruction_create $block $cut_layer \
            [expr {[tcl::mathfunc::min {*}$xs] - $clearance}] \
            [expr {[tcl::mathfunc::min {*}$ys] - $clearance}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $clearance}] \
            [expr {[tcl::mathfunc::max {*}$ys] + $clearance}]]
        }
      }
    }
  }
  puts "route: [llength $blockages] V1 keep-outs around the grid's V1 arrays"
  return $blockages
}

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

# Detailed routing within the keep-outs, then the antenna check. A violation
# that the router leaves fixed in place, such as a wire run into a macro's
# supply pin beside its own pin, is mended by taking up its nets' wires and
# routing them again, for a few rounds at most. Returns the violations left.
proc route_with_keepouts {drc_report seconds} {
  set block [ord::get_db_block]
  set blockages [add_cut_keepouts]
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
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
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
