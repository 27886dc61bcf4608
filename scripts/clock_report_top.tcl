source scripts/flat_design.tcl

# targets of the specification, in ps
set insertion_limit 595.0
set skew_limit 100.0
set partition_pin_target 330.0
set insertion_corner SS
set scene func_$corner

set report [open $::env(LAYOUT_DIR)/clock_report_$corner.rpt w]
set misses 0
proc miss {text} {
  global misses report
  puts $report "MISS $text"
  incr misses
}

# cache_clk arrival at every register of both levels, midway between early and late
set clock [get_clocks cache_clk]
set head "(cache_clk ^) r "
set groups {}
set slew 0.0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    miss "no arrival of cache_clk at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} {
      set group $instance
    }
  }
  dict lappend groups $group [expr {($early + $late) / 2}]
}
if {[dict size $groups] != 5} {
  miss "cache_clk reaches registers in [dict size $groups] of the five parts"
}

puts $report [format "%-12s %-3s %6s %8s %8s %8s" part cnr sinks min_ps max_ps mean_ps]
set all {}
dict for {group arrivals} $groups {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-12s %-3s %6d %8.1f %8.1f %8.1f" $group $corner [llength $arrivals] $low $high $mean]
  lappend all {*}$arrivals
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set skew [expr {$high - $low}]
puts $report [format "%-12s %-3s %6d %8.1f %8.1f %8s" all $corner [llength $all] $low $high "skew [format %.1f $skew]"]

# the partition pins, where the top's trunk and H end
foreach instance $partitions {
  set pin [get_pins $instance/cache_clk]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    miss "no arrival of cache_clk at $instance/cache_clk"
    continue
  }
  set arrival [expr {($early + $late) / 2}]
  puts $report [format "pin %-12s %8.1f" $instance/cache_clk $arrival]
  if {$corner eq $insertion_corner && $arrival > $partition_pin_target} {
    puts $report "NOTE $instance/cache_clk at [format %.1f $arrival] ps, over the design target of $partition_pin_target"
  }
}

if {$skew > $skew_limit} {
  miss "cache_clk skew through the hierarchy [format %.1f $skew] ps over $skew_limit"
}
if {$corner eq $insertion_corner && $high > $insertion_limit} {
  miss "cache_clk insertion [format %.1f $high] ps over the limit of $insertion_limit"
}
puts $report "clock_report: $corner, $misses misses"
close $report

set file [open $::env(LAYOUT_DIR)/clock_report_$corner.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
