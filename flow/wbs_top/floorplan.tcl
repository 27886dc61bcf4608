source flow/wbs_top/setup.tcl
source flow/common/lef.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# smallest position at or above value that lies on every grid {pitch offset}
proc on_grids {value grids} {
  lassign [lindex $grids 0] pitch offset
  set position [expr {$offset + (($value - $offset + $pitch - 1) / $pitch) * $pitch}]
  for {set step 0} {$step < 1000} {incr step} {
    set fits 1
    foreach grid [lrange $grids 1 end] {
      lassign $grid other_pitch other_offset
      if {($position - $other_offset) % $other_pitch != 0} {
        set fits 0
      }
    }
    if {$fits} {
      return $position
    }
    incr position $pitch
  }
  error "floorplan: no position near $value lies on the grids $grids"
}

# sizes of the parts
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_site $found
  }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set partition_master [$db findMaster $partition]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set sram_master [$db findMaster $buffer_macro]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# north band height from the track count
set tracks_per_micron 0.0
foreach name $band_layers {
  set layer [$tech findLayer $name]
  if {$name eq "M2"} {
    # six of the seven M2 tracks in a row, one lies on the rail
    set tracks_per_micron [expr {$tracks_per_micron + 6.0 / [microns $row_height]}]
  } else {
    set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [$layer getPitchY]]}]
  }
}
set band_height [expr {$band_nets / ($band_track_use * $tracks_per_micron) + $clock_trunk_height}]
set band_rows [expr {int(ceil([dbu $band_height] / double($row_height)))}]

# outline, west to east: west end, P0, B0 B1, P1, plain channel, P2, B2 B3, P3
set margin [dbu $core_margin]
set pair_width [expr {2 * ([dbu $partition_gap] + 2 * $sram_width + [dbu $pin_channel]) + [dbu $pair_gap]}]
set m5_pitch [[$tech findLayer M5] getPitchX]
set m5_offset [dbu 0.012]
set site_grid [list $site_width $margin]
set row_grid [list $row_height $margin]
set m4_grid [list [[$tech findLayer M4] getPitchY] 0]

# A partition's M5 pins stay on the top's tracks when its origin is on the M5
# pitch, or, mirrored, when its far edge is.
set mirrored_offset [expr {((2 * $m5_offset - $partition_width) % $m5_pitch + $m5_pitch) % $m5_pitch}]
set partition_x(0) [on_grids [expr {$margin + [dbu $west_end]}] [list $site_grid [list $m5_pitch 0]]]
set partition_x(1) [on_grids [expr {$partition_x(0) + $partition_width + $pair_width}] [list $site_grid [list $m5_pitch $mirrored_offset]]]
set grid_step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]
set partition_x(2) [on_grids [expr {$partition_x(1) + $partition_width + [dbu $plain_channel] - $grid_step}] [list $site_grid [list $m5_pitch 0]]]
set partition_x(3) [on_grids [expr {$partition_x(2) + $partition_width + $pair_width}] [list $site_grid [list $m5_pitch $mirrored_offset]]]
set partition_y [on_grids [expr {$margin + $south_rows * $row_height}] [list $row_grid $m4_grid]]

set core_width [expr {$partition_x(3) + $partition_width - $margin}]
set core_height [expr {$partition_y - $margin + $partition_height + $band_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $kit/openRoad/make_tracks.tcl

# partitions, P1 and P3 mirrored so that each buffer edge faces its pair
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  if {![regexp {^u_channel(\d+)$} [$inst getName] -> channel]} {
    error "floorplan: partition [$inst getName] has no channel number"
  }
  set orientation [expr {$channel % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [microns $partition_x($channel)] [microns $partition_y]]
  $inst setPlacementStatus FIRM
  set partitions($channel) $inst
}
if {[array size partitions] != 4} {
  error "floorplan: found [array size partitions] partitions, not 4"
}

# buffer macros: two columns of two per channel, pins facing the partition,
# the low 128 bits in the bottom row where the partition's low read data pins are
# A macro's pins meet the M4 tracks only when its origin is on the M4 pitch.
# The 28 um of a fakeregfile_64x64 are not, so the upper row stands on the next
# position that is on both the rows and the M4 pitch.
set m4_pitch [[$tech findLayer M4] getPitchY]
set stack_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set stack_pitch [expr {(($sram_height + $stack_step - 1) / $stack_step) * $stack_step}]
set block_y [on_grids [expr {$partition_y + ($partition_height - $stack_pitch - $sram_height) / 2}] [list $row_grid $m4_grid]]
set sram_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} {
    continue
  }
  if {![regexp {u_buffer(\d+)\.u_sram(\d+)} [$inst getName] -> channel sram]} {
    error "floorplan: buffer macro [$inst getName] has no channel or macro number"
  }
  set column [expr {$sram % 2}]
  set y [expr {$block_y + ($sram / 2) * $stack_pitch}]
  set depth [expr {[dbu $partition_gap] + $column * ($sram_width + [dbu $pin_channel])}]
  if {$channel % 2} {
    set x [expr {$partition_x($channel) - $depth - $sram_width}]
    set orientation MY
  } else {
    set x [expr {$partition_x($channel) + $partition_width + $depth}]
    set orientation R0
  }
  set x [on_grids $x [list $site_grid]]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [microns $x] [microns $y]]
  $inst setPlacementStatus FIRM
  incr sram_count
}
if {$sram_count != 16} {
  error "floorplan: found $sram_count buffer macros, not 16"
}

# The plain channel between u_channel1 and u_channel2 is kept for wires. The
# blockage is soft, so its taps stay legal and repair may still buffer there.
set channel_west [expr {$partition_x(1) + $partition_width}]
create_blockage -soft -region [list [microns $channel_west] [microns $margin] \
  [microns $partition_x(2)] [microns [expr {$partition_y + $partition_height}]]]

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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

set north_ports [ports_matching $north_order]
set north_span [expr {[llength $north_ports] * $north_pin_pitch}]
set x [expr {([microns $die_width] - $north_span + $north_pin_pitch) / 2}]
foreach port $north_ports {
  place_pin -pin_name $port -layer $north_layer -location [list $x [microns $die_height]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}

set west_ports [ports_matching $west_order]
set y [expr {[microns [expr {$margin + $core_height}]] - $west_pin_pitch / 2}]
if {$y - [llength $west_ports] * $west_pin_pitch < [microns $margin]} {
  error "floorplan: [llength $west_ports] west pins do not fit at a pitch of $west_pin_pitch um"
}
foreach port $west_ports {
  place_pin -pin_name $port -layer $west_layer -location [list 0 $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $west_pin_pitch}]
}

# each channel port straight beneath the partition pin that it feeds or is fed by
proc pin_centre {inst name} {
  set box [[$inst findITerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach channel {0 1 2 3} {
  set ports [ports_matching [list ch${channel}_* ch_clk$channel ch_rst_n$channel]]
  foreach port $ports {
    if {[string match ch_clk* $port] || [string match ch_rst_n* $port]} {
      set inner [string range $port 0 end-1]
    } else {
      set inner ch_[string range $port [string length ch${channel}_] end]
    }
    lassign [pin_centre $partitions($channel) $inner] x
    place_pin -pin_name $port -layer $south_layer -location [list [microns $x] 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is on no edge"
  }
}

set swapped [swap_scan_flops $scan_enable]

# west end fence, sized from the cells it holds and kept off u_channel0
set fenced {}
set fenced_area 0
foreach inst [$block getInsts] {
  foreach pattern $west_end_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend fenced $inst
      set master [$inst getMaster]
      incr fenced_area [expr {[$master getWidth] * [$master getHeight]}]
      break
    }
  }
}
if {[llength $fenced] == 0} {
  error "floorplan: the west end fence holds no instance"
}

# The fence hangs from the top of the core, so that the rate links leave it
# straight into the band.
set fence_width [expr {$partition_x(0) - $margin}]
set fence_rows [expr {int(ceil($fenced_area / ($fence_utilization * $fence_width * $row_height)))}]
set fence_bottom [expr {$margin + $core_height - $fence_rows * $row_height}]
if {$fence_bottom < $margin} {
  error "floorplan: the west end fence needs [microns [expr {$fence_rows * $row_height}]] um, more than the core height"
}
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $margin $fence_bottom $partition_x(0) [expr {$margin + $core_height}]
set group [odb::dbGroup_create $region west_end]
foreach inst $fenced {
  $group addInst $inst
}

# Clock muxes and reset stages are fixed beside the pins they serve before
# placement, which would otherwise pull them towards their many loads.
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_under {x y width height} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x + $width && [$box yMin] <= $y && [$box yMax] >= $y + $height} {
      return $row
    }
  }
  return ""
}

proc fix_beside {inst location} {
  global site_grid row_grid margin core_width core_height
  lassign $location x y
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, $margin), $margin + $core_width - $width)}]
  set y [expr {min(max($y, $margin), $margin + $core_height - $height)}]
  set x [on_grids $x [list $site_grid]]
  set y [expr {$margin + (($y - $margin) / [lindex $row_grid 0]) * [lindex $row_grid 0]}]
  set placed {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced]} {
      set box [$other getBBox]
      if {[$box yMax] > $y && [$box yMin] < $y + $height} {
        lappend placed [list [$box xMin] [$box xMax]]
      }
    }
  }
  set start $x
  foreach direction {1 -1} {
    set x $start
    for {set attempt 0} {$attempt < 200} {incr attempt} {
      set clear 1
      foreach span $placed {
        lassign $span low high
        if {$low < $x + $width && $high > $x} {
          set clear 0
          set x [expr {$direction > 0 ? $high : $low - $width}]
          break
        }
      }
      if {$clear} {
        break
      }
    }
    set row [row_under $x $y $width $height]
    if {$clear && $row ne ""} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      return
    }
  }
  error "floorplan: no free site beside [$inst getName] near [microns $start] [microns $y]"
}

proc clock_mux_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set muxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $muxes} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "floorplan: $port drives [llength $muxes] cells, not one clock mux"
  }
  return [lindex $muxes 0]
}

# registers by their RTL name; synthesis appends the kind of flop after a $
proc inst_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "floorplan: no register $name"
}

set inward [dbu 1.0]
foreach port {cache_clk apb_clk} {
  lassign [port_centre $port] x y
  fix_beside [clock_mux_of $port] [list [expr {$x + $inward}] $y]
}
foreach channel {0 1 2 3} {
  lassign [port_centre ch_clk$channel] x y
  fix_beside [clock_mux_of ch_clk$channel] [list $x [expr {$y + $margin}]]
  lassign [port_centre ch_rst_n$channel] x y
  foreach stage {stage1 stage2} {
    fix_beside [inst_named "u_clocking.u_ch_rst_sync$channel.u_sync.$stage"] [list $x [expr {$y + $margin}]]
  }
}

# cache reset: synchronizer at its pin, first stage at the centre, then one stage beside each partition's pin
lassign [port_centre cache_rst_n] x y
foreach stage {stage1 stage2} {
  fix_beside [inst_named "u_clocking.u_cache_rst_sync.u_sync.$stage"] [list [expr {$x + $inward}] $y]
}
set band_y [expr {$partition_y + $partition_height + [dbu $macro_halo] + $row_height}]
set centre [expr {$die_width / 2}]
fix_beside [inst_named "u_clocking.cache_rst_n_centre"] [list $centre $band_y]
fix_beside [inst_named "u_clocking.cache_rst_n_top"] [list $centre $band_y]
foreach channel {0 1 2 3} {
  lassign [pin_centre $partitions($channel) cache_rst_n] x
  fix_beside [inst_named "u_clocking.cache_rst_n_channel\[$channel\]"] [list $x $band_y]
}

# area left for the top's cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set report [open $::env(LAYOUT_DIR)/floorplan.rpt w]
puts $report "die_um [format {%.3f %.3f} [microns $die_width] [microns $die_height]]"
puts $report "core_um [format {%.3f %.3f} [microns $core_width] [microns $core_height]]"
puts $report "aspect [format %.2f [expr {double($die_width) / $die_height}]]"
puts $report "partition_um [format {%.3f %.3f} [microns $partition_width] [microns $partition_height]]"
foreach channel {0 1 2 3} {
  puts $report "u_channel$channel [format {%.3f %.3f} [microns $partition_x($channel)] [microns $partition_y]] [$partitions($channel) getOrient]"
}
puts $report "buffer_pair_um [format %.3f [microns $pair_width]]"
puts $report "plain_channel_um [format %.3f [microns [expr {$partition_x(2) - $channel_west}]]]"
puts $report "north_band_um [format %.3f [microns [expr {$band_rows * $row_height}]]] tracks_per_um [format %.1f $tracks_per_micron]"
puts $report "south_band_um [format %.3f [microns [expr {$partition_y - $margin}]]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "row_area_um2 [format %.1f $row_area]"
puts $report "utilization [format %.3f [expr {$cell_area / $row_area}]]"
puts $report "scan_flops $swapped"
puts $report "west_end_cells [llength $fenced]"
puts $report "west_end_fence_um [format {%.3f %.3f} [microns $fence_width] [microns [expr {$fence_rows * $row_height}]]] cell_area_um2 [format %.1f [expr {$fenced_area / double($dbu * $dbu)}]]"
close $report

save_stage floorplan
