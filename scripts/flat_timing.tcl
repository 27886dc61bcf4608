# Timing checks follow the library's conditions. A scan flop's D checks hold
# only while SE is 0, so in shift mode, where scan_en holds SE at 1, its D pin
# is not sampled and its SI checks apply. The unconditioned default arcs would
# time every D pin in shift mode as well.
set sta_cond_default_arcs_enabled 0
source scripts/flat_design.tcl

# worst slack of a path group and the sum of its failing ends, in ps
proc slack_of {scene side group} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  list [get_property $path slack] $total
}

set report [open $::env(LAYOUT_DIR)/flat_timing_$corner.rpt w]
puts $report [format "%-9s %-12s %10s %12s %10s %12s" scene group setup_wns setup_tns hold_wns hold_tns]
set misses 0

# Every path group counts, not the clocks alone, because the crossings, the
# reset bounds and the scan links are timed in the max_delay group.
foreach mode {func shift} {
  set scene ${mode}_$corner
  set_mode $mode
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set setup [slack_of $scene max $group]
    set hold [slack_of $scene min $group]
    if {$setup eq "" && $hold eq ""} {
      if {$group in $clocks} {
        puts $report "MISS $scene clock $group has no timed path"
        incr misses
      }
      continue
    }
    set row {}
    foreach side {setup hold} {
      if {[set $side] eq ""} {
        set $side {0.0 0.0}
        lappend row none none
      } else {
        lappend row {*}[lmap value [set $side] {format %.1f $value}]
      }
    }
    puts $report [format "%-9s %-12s %10s %12s %10s %12s" $scene [string map {" " _} $group] {*}$row]
    if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
      incr misses
    }
  }
}
puts $report "flat_timing: $corner, $misses groups failing or untimed"
close $report

set file [open $::env(LAYOUT_DIR)/flat_timing_$corner.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
