set kit $::env(PLATFORM_DIR)
set level $::env(LEVEL)

# limits of the specification
set plain_channel_limit 12.0

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
if {![file readable $::env(DEF_FILE)]} {
  error "floorplan_report: cannot read $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# cells, without fill and taps, over the rows that macros leave free
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$row_area == 0.0 || $cell_area == 0.0} {
  error "floorplan_report: $::env(DEF_FILE) has no rows or no cells"
}
set report [open $::env(LAYOUT_DIR)/floorplan_$level.rpt w]
set misses 0
puts $report [format "%-12s %10s %10s %7s" level cell_um2 row_um2 util]
puts $report [format "%-12s %10.1f %10.1f %6.1f%%" $level $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# gaps between macros side by side, west to east; a gap between two partitions is a plain channel
set boxes [lsort -integer -index 1 [lmap inst $macros {
  set box [$inst getBBox]
  list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $boxes] > 0} {
  puts $report [format "%-36s %-36s %8s %s" west east gap_um kind]
}
set channels 0
for {set index 0} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index] west west_x0 west_y0 west_x1 west_y1
  set east ""
  foreach candidate [lrange $boxes [expr {$index + 1}] end] {
    lassign $candidate inst x0 y0 x1 y1
    if {$x0 >= $west_x1 && $y0 < $west_y1 && $y1 > $west_y0} {
      if {$east eq "" || $x0 < [lindex $east 1]} {
        set east $candidate
      }
    }
  }
  if {$east eq ""} {
    continue
  }
  lassign $east east_inst east_x0
  set gap [microns [expr {$east_x0 - $west_x1}]]
  set both_partitions [expr {[[$west getMaster] getName] eq [[$east_inst getMaster] getName] &&
                             ![string match fakeregfile* [[$west getMaster] getName]]}]
  set kind [expr {$both_partitions ? "plain channel" : "beside a macro"}]
  puts $report [format "%-36s %-36s %8.3f %s" [$west getName] [$east_inst getName] $gap $kind]
  if {$both_partitions} {
    incr channels
    if {$gap > $plain_channel_limit} {
      puts $report "MISS plain channel [format %.3f $gap] um between [$west getName] and [$east_inst getName], over $plain_channel_limit"
      incr misses
    }
  }
}
if {[info exists ::env(PLAIN_CHANNELS)] && $channels != $::env(PLAIN_CHANNELS)} {
  puts $report "MISS $channels plain channels found, $::env(PLAIN_CHANNELS) expected"
  incr misses
}
puts $report "floorplan_report: $level, $misses misses"
close $report

set file [open $::env(LAYOUT_DIR)/floorplan_$level.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
