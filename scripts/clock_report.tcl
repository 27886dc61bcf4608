source flow/wbs_channel/setup.tcl
source flow/common/lef.tcl
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# targets of the specification, in ps
set insertion_target 200.0
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0
set slew_corner TT
set insertion_corner SS
set domains {cache_clk ch_clk}

foreach group [list INVBUF_%_${corner}_nldm_220122.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                 AO_%_${corner}_nldm_211120.lib.gz OA_%_${corner}_nldm_211120.lib.gz \
                 SEQ_%_${corner}_nldm_220123.lib] {
  foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/clock_report_$corner.spef
read_spef $::env(LAYOUT_DIR)/clock_report_$corner.spef

set report [open $::env(LAYOUT_DIR)/clock_report_$corner.rpt w]
set misses 0
proc miss {text} {
  global misses report
  puts $report "MISS $text"
  incr misses
}

puts $report [format "%-10s %-3s %6s %8s %8s %8s %8s" domain cnr sinks min_ps max_ps skew_ps slew_ps]
foreach domain $domains {
  set clock [get_clocks -quiet $domain]
  if {$clock eq ""} {
    miss "$domain is no clock of the constraints"
    continue
  }
  if {![get_property $clock is_propagated]} {
    miss "$domain has no tree"
    continue
  }

  # latency of each register, midway between its early and late arrival
  set head "($domain ^) r "
  set latencies {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      miss "no arrival of $domain at [get_full_name $pin]"
      continue
    }
    lappend latencies [expr {($early + $late) / 2}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {[llength $latencies] == 0} {
    miss "$domain reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$high - $low}]
  puts $report [format "%-10s %-3s %6d %8.1f %8.1f %8.1f %8.1f" $domain $corner [llength $latencies] $low $high $skew $slew]

  if {$skew > $skew_limit} {
    miss "$domain skew [format %.1f $skew] ps over $skew_limit"
  }
  if {$corner eq $insertion_corner} {
    if {$high > $insertion_limit} {
      miss "$domain insertion [format %.1f $high] ps over the limit of $insertion_limit"
    } elseif {$high > $insertion_target} {
      puts $report "NOTE $domain insertion [format %.1f $high] ps over the design target of $insertion_target"
    }
  }
  if {$corner eq $slew_corner && $slew > $slew_limit} {
    miss "$domain clock pin slew [format %.1f $slew] ps over $slew_limit"
  }
}
puts $report "clock_report: $corner, $misses misses"
close $report

set file [open $::env(LAYOUT_DIR)/clock_report_$corner.rpt]
puts -nonewline [read $file]
close $file
if {$misses > 0} {
  exit 1
}
