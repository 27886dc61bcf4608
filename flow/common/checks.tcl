# each check prints what it finds and stops the stage on a miss

proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "checks: unconstrained endpoints or unclocked registers"
  }
  puts "checks: every endpoint is constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "checks: macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      error "checks: macro $name is off the site grid"
    }
    foreach other $macros {
      if {[[$other getBBox] overlaps $box]} {
        error "checks: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "checks: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "checks: every supply pin is on the grid"
}
