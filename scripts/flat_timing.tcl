source scripts/flat_design.tcl

# setup and hold by clock, worst slack and the sum of the failing ones, in ps
proc slack_of {scene side clock} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -path_group $clock \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
  }
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -path_group $clock -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  list [get_property $path slack] $total
}

set report [open $::env(LAYOUT_DIR)/flat_timing_$corner.rpt w]
puts $report [format "%-9s %-10s %10s %12s %10s %12s" scene clock setup_wns setup_tns hold_wns hold_tns]
set misses 0
set timed 0
foreach mode {func shift} {
  set scene ${mode}_$corner
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [slack_of $scene max $name]
    set hold [slack_of $scene min $name]
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    foreach side {setup hold} {
      if {[set $side] eq ""} {
        set $side {0.0 0.0}
        set ${side}_text {none none}
      } else {
        set ${side}_text [lmap value [set $side] {format %.1f $value}]
      }
    }
    puts $report [format "%-9s %-10s %10s %12s %10s %12s" $scene $name {*}$setup_text {*}$hold_text]
    incr timed
    if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
      incr misses
    }
  }
}
if {$timed == 0} {
  error "flat: no clock has a timed path"
}
puts $report "flat_timing: $corner, $misses clocks with a failing path"
close $report

set file [open $::env(LAYOUT_DIR)/flat_timing_$corner.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
