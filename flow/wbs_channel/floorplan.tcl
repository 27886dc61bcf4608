source flow/wbs_channel/setup.tcl
source flow/common/lef.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design $design

# core size from the cell area once every flop is a scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {double([$row getWidth]) / $dbu}]
set row_height [expr {double([$row getHeight]) / $dbu}]
set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_width * $aspect_ratio / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {$matched eq ""} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc place_edge {edge layer ports from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  if {$edge eq "east"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  foreach port $ports {
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      east {set location [list $die_width $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set middle [expr {$die_width / 2}]
set gap 1.0
place_edge north $north_layer [ports_matching $north_west] $core_margin [expr {$middle - $gap}]
place_edge north $north_layer $north_clock [expr {$middle - $gap}] [expr {$middle + $gap}]
place_edge north $north_layer [ports_matching $north_east] [expr {$middle + $gap}] [expr {$die_width - $core_margin}]

place_edge south $south_layer [ports_matching $south_west] $core_margin [expr {$middle - $gap}]
place_edge south $south_layer $south_clock [expr {$middle - $gap}] [expr {$middle + $gap}]
place_edge south $south_layer [ports_matching $south_east] [expr {$middle + $gap}] [expr {$die_width - $core_margin}]

# the read data in two halves, one per macro row of the buffer, with the shared address and enables between them
set read_data [ports_matching $east_read]
set half [expr {[llength $read_data] / 2}]
set centre [expr {$die_height / 2}]
set band 3.0
place_edge east $east_layer [lrange $read_data 0 $half-1] $core_margin [expr {$centre - $band}]
place_edge east $east_layer [ports_matching $east_middle] [expr {$centre - $band}] [expr {$centre + $band}]
place_edge east $east_layer [lrange $read_data $half end] [expr {$centre + $band}] [expr {$die_height - $core_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is on no edge"
  }
}

set swapped [swap_scan_flops $scan_enable]

set report [open $::env(LAYOUT_DIR)/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $report "rows $rows"
puts $report "sites $sites"
puts $report "utilization [format %.3f [expr {$cell_area / $core_width / $core_height}]]"
puts $report "scan_flops $swapped"
close $report

save_stage floorplan
