proc clock_mux_output {port} {
  set block [ord::get_db_block]
  set muxes [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "clock: $port drives [llength $muxes] cells, not one clock mux"
  }
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: the mux of $port has no output"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no output"
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc nearest_channel {pin_x x} {
  set best ""
  dict for {channel position} $pin_x {
    set distance [expr {abs($position - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  return $best
}

# nets of the tree below the given ones that drive registers directly
proc register_leaves {nets} {
  set leaves {}
  set pending $nets
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $cell]} {
        lappend pending [[output_of [$iterm getInst]] getNet]
      } elseif {![string match ICG* $cell]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves [list $net {*}[iterm_centre [output_of_net $net]]]
    }
  }
  if {[llength $leaves] == 0} {
    error "clock: the register tree has no leaf"
  }
  return $leaves
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: net [$net getName] has no driver"
}

proc nearest_leaf {leaves place} {
  lassign $place x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Clock arrival at a pin, midway between early and late, at one scene. In
# shift mode the idle clock inputs are timed as data through the muxes, so
# the late arrival there can be a data path's, and only the early one counts.
proc clock_arrival {pin clock scene {side mid}} {
  # arrivals of a mode are brought up to date only while it is the current one
  set_mode [lindex [split $scene _] 0]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set_mode func
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  if {$side eq "early"} {
    return $early
  }
  expr {($early + $late) / 2}
}

# The partition's own insertion from its Liberty, the late rise table at the
# pin's slew: {index values}, interpolated.
proc partition_insertion {lib_file pin slew} {
  set file [open $lib_file]
  set whole [read $file]
  close $file
  set text $whole
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in $lib_file"
  }
  set text [string range $text $start end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock: no max_clock_tree_path of $pin in $lib_file"
  }
  set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*?index_1\("([^"]+)"\)}]
  if {![regexp $pattern $whole -> index]} {
    error "clock: no template $template in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# cache_clk insertion from the block's pin to each kind of sink
proc report_insertion {path partition_pins partition_lib {scene func_SS}} {
  set classes {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] || [string match DLL* $cell]} {
      dict lappend classes "top registers" $pin
    }
  }
  foreach pin [get_pins -hierarchical */rclk] {
    dict lappend classes "buffer read clocks" $pin
  }
  foreach pin [get_pins -hierarchical */wclk] {
    dict lappend classes "buffer write clocks" $pin
  }
  foreach iterm $partition_pins {
    dict lappend classes "partition pins" [get_pins [[$iterm getInst] getName]/cache_clk]
  }
  set inside {}
  foreach pin [dict get $classes "partition pins"] {
    set internal [partition_insertion $partition_lib cache_clk [get_property $pin slew_max]]
    lappend inside [expr {[clock_arrival $pin cache_clk $scene] + $internal}]
  }
  set report [open $path w]
  puts $report [format "%-22s %6s %8s %8s %8s" sinks count min_ps max_ps spread_ps]
  dict for {class pins} $classes {
    set arrivals {}
    foreach pin $pins {
      if {[catch {clock_arrival $pin cache_clk $scene} arrival]} {
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $class [llength $arrivals] $low $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$inside]
  set high [tcl::mathfunc::max {*}$inside]
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" "partition registers" [llength $inside] $low $high [expr {$high - $low}]]
  close $report
  set file [open $path]
  puts -nonewline [read $file]
  close $file
}

proc partition_register_arrival {partition_pins partition_lib {scene func_SS} {clock cache_clk} {side mid}} {
  set sum 0.0
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/cache_clk]
    set internal [partition_insertion $partition_lib cache_clk [get_property $pin slew_max]]
    set sum [expr {$sum + [clock_arrival $pin $clock $scene $side] + $internal}]
  }
  expr {$sum / [llength $partition_pins]}
}

# mean cache_clk arrival at the registers behind a net, from up to 32 of them
proc branch_arrival {net {scene func_SS} {clock cache_clk} {side mid}} {
  set pending [list $net]
  set pins {}
  while {[llength $pending] > 0 && [llength $pins] < 32} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[$iterm isClocked]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] == 0} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock $scene $side]}]
  }
  expr {$sum / [llength $pins]}
}

# mean scan_clk arrival in shift mode behind a clock mux, a partition's registers by its Liberty
# The tree builder has put its buffers between the mux and the partition by
# now, so the partition pins are found through them.
proc mux_branch_arrival {mux partition_lib {scene shift_SS}} {
  set pending [list [[output_of $mux] getNet]]
  set arrivals {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $cell]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {$cell eq "wbs_channel"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set internal [partition_insertion $partition_lib [[$iterm getMTerm] getName] [get_property $pin slew_max]]
        lappend arrivals [expr {[clock_arrival $pin scan_clk $scene early] + $internal}]
      }
    }
  }
  if {[llength $arrivals] > 0} {
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  branch_arrival [[output_of $mux] getNet] $scene scan_clk early
}

# mean cache_clk arrival at the given macro clock pins
proc macro_clock_arrival {iterms {scene func_SS}} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [clock_arrival $pin cache_clk $scene]}]
  }
  expr {$sum / [llength $iterms]}
}

# Delay buffers after the driver of each early branch, a few rounds, until
# every branch is within tolerance of the target or later.
proc balance_branches {branches target cell tolerance path} {
  set report [open $path w]
  puts $report [format "target %.1f ps" $target]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach {net measure} $branches {
      set arrival [eval $measure]
      if {$arrival eq "" || $arrival >= $target - $tolerance} {
        continue
      }
      set driver [get_cells [[[output_of_net $net] getInst] getName]]
      unset_dont_touch $driver
      set buffers [expr {max(1, int(($target - $arrival) / 20.0))}]
      for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clock_balance -net_name clock_balance
        incr added
      }
      set_dont_touch $driver
      puts $report [format "round %d %-40s %7.1f ps, %d buffers" $round [$net getName] $arrival $buffers]
      set changed 1
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    uplevel #0 {read_modes $mode_sdcs}
  }
  foreach {net measure} $branches {
    set arrival [eval $measure]
    if {$arrival ne ""} {
      puts $report [format "end %-40s %7.1f ps" [$net getName] $arrival]
    }
  }
  puts $report "balance: $added buffers"
  close $report
  puts "balance: $added buffers toward [format %.1f $target] ps"
}

# a cell at the middle of the given clock pins, driving them from the nearest leaf
proc macro_clock_driver {master name pins leaves} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [iterm_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set driver [clock_cell $master $name [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$driver findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  [$driver findITerm A] connect [nearest_leaf $leaves [inst_centre $driver]]
  return $driver
}
