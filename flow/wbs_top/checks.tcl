# macros on the site grid, inside the core, apart, and each partition in the orientation that faces its buffer
proc check_top_macros {partition} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "checks: macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width != 0} {
      error "checks: macro $name is off the site grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "checks: macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    if {[[$inst getMaster] getName] eq $partition} {
      regexp {(\d+)$} $name -> channel
      set expected [expr {$channel % 2 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected} {
        error "checks: partition $name is [$inst getOrient], not $expected"
      }
    }
  }
  puts "checks: [expr {[llength $boxes] / 5}] macros placed legally"
}
