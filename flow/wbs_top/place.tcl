source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/wbs_top/checks.tcl

load_stage pdn
pad_band_cells
source flow/common/kit.tcl
read_constraints $::env(SDC_FILE)
source flow/common/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

check_endpoints
save_stage global_place

detailed_placement
check_placement -verbose
check_top_macros $partition
check_supplies
estimate_parasitics -placement
report_stage_timing place

# setup by clock
set summary [open $::env(LAYOUT_DIR)/place.timing.rpt a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    error "timing: no path is timed on $name"
  }
  puts $summary [format "clock %s wns %.1f tns %.1f" $name $worst $total]
}
close $summary

# cells, threshold share and utilization of the top's own cells
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set slvt_share [expr {double($slvt_cells) / $cells}]
set summary [open $::env(LAYOUT_DIR)/place.cells.rpt w]
puts $summary "cells $cells"
puts $summary [format "slvt_cells %d share %.3f" $slvt_cells $slvt_share]
puts $summary [format "utilization %.3f" [expr {double($cell_area) / $row_area}]]
close $summary
if {$slvt_share > $slvt_share_limit} {
  error [format "placement: SLVT cells are %.1f%% of the top's cells, above %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

write_verilog $::env(LAYOUT_DIR)/place.v
save_stage place

# congestion estimate, kept out of the saved stage
set congestion $::env(LAYOUT_DIR)/place.congestion.rpt
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_DIR)/place.overflow.rpt
set log [utl::redirectStringEnd]
puts -nonewline $log
write_guides $::env(LAYOUT_DIR)/place.guide
set start [string first "Final congestion report" $log]
if {$start < 0} {
  error "congestion: the router printed no final congestion report"
}
set summary [open $congestion w]
foreach line [split [string range $log $start end] "\n"] {
  if {[regexp {^(Layer|M\d|Total)} $line]} {
    puts $summary $line
  }
}
close $summary
