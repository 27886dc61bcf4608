set kit $::env(PLATFORM_DIR)
set level $::env(LEVEL)

# limit of the specification
set slvt_limit 0.28

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
if {![file readable $::env(DEF_FILE)]} {
  error "slvt_share: cannot read $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)

# cells of the level itself, without macros, fill and taps
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "slvt_share: $::env(DEF_FILE) holds no cells"
}
set share [expr {double($slvt) / $cells}]
set report [open $::env(LAYOUT_DIR)/slvt_$level.rpt w]
puts $report [format "%-12s %7s %7s %7s %7s" level cells slvt share limit]
puts $report [format "%-12s %7d %7d %6.1f%% %6.1f%%" $level $cells $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
set misses [expr {$share > $slvt_limit}]
puts $report "slvt_share: $level, $misses misses"
close $report

set file [open $::env(LAYOUT_DIR)/slvt_$level.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
