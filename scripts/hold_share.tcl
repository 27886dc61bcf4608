# the partition's settings unless a level names its own
if {[info exists ::env(SETUP_FILE)]} {
  source $::env(SETUP_FILE)
} else {
  source flow/wbs_channel/setup.tcl
}
source flow/common/lef.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $hold_share_limit

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell area of the level's own cells, without macros, fill and taps
set cell_area 0.0
set delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match HB* [$master getName]]} {
    dict set delay_cells [$inst getName] $master
  }
}
if {$cell_area == 0.0} {
  error "hold_share: $::env(DEF_FILE) holds no cells"
}

# the record: one inserted cell a line, with its cell and stage
set file [open $::env(HOLD_RECORD)]
set lines [split [string trim [read $file]] "\n"]
close $file
set hold_area 0.0
set counted 0
set by_stage {}
set recorded {}
foreach line $lines {
  if {[llength $line] != 3} {
    error "hold_share: unreadable line in $::env(HOLD_RECORD): $line"
  }
  lassign $line name cell stage
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_share: $name of the record is not in the layout"
  }
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    error "hold_share: $name is a [$master getName], no buffer or delay cell"
  }
  set hold_area [expr {$hold_area + [area_of $master]}]
  dict incr by_stage $stage
  dict set recorded $name 1
  dict unset delay_cells $name
  incr counted
}
if {$counted == 0} {
  error "hold_share: $::env(HOLD_RECORD) names no cell"
}

# A cell named as the hold repair names its own but missing from the record
# means the record is stale, so the share would be too low.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold(_input_)?[0-9]+$} $name] && ![dict exists $recorded $name]} {
    error "hold_share: $name is not in $::env(HOLD_RECORD)"
  }
}

# delay cells serve hold alone, so those that setup repair bought count too
dict for {name master} $delay_cells {
  set hold_area [expr {$hold_area + [area_of $master]}]
  dict incr by_stage other
  incr counted
}

# one repair serves every scene, so the same cells stand at each corner
set share [expr {$hold_area / $cell_area}]
set report [open $::env(LAYOUT_DIR)/hold_share.rpt w]
puts $report [format "%-6s %6s %10s %10s %7s %7s" corner cells hold_um2 cell_um2 share limit]
set misses 0
foreach corner $corners {
  puts $report [format "%-6s %6d %10.1f %10.1f %6.2f%% %6.1f%%" $corner $counted $hold_area $cell_area \
    [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share >= $limit} {
    incr misses
  }
}
puts $report "cells by stage: $by_stage"
puts $report "hold_share: $misses corners over the limit"
close $report
if {$misses > 0} {
  exit 1
}
