# the port or cell at the root of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell] || [string match INV* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# the clock gate that drives a flop, or nothing for a flop on the free tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc root_net {block root} {
  set bterm [$block findBTerm $root]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "scan: clock root $root drives nothing"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the units of a group by clock gate, the gates in order of their mean height
proc branches_in_order {group upward} {
  set branches {}
  foreach unit $group {
    dict lappend branches [lindex $unit 3] $unit
  }
  set ranked {}
  dict for {gate units} $branches {
    set sum 0
    foreach unit $units {
      incr sum [lindex $unit 2]
    }
    lappend ranked [list [expr {double($sum) / [llength $units]}] $units]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {!$upward} {
    set ranked [lreverse $ranked]
  }
  return [lmap branch $ranked {lindex $branch 1}]
}

# units row by row, turning at each row
proc serpentine {units row_height upward} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 2] / $row_height}] $unit
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_keys [lreverse $row_keys]
  }
  set flops {}
  set eastward 1
  foreach key $row_keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach unit $row {
      lappend flops {*}[lindex $unit 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $flops
}

# Split units of one or two flops into groups of near equal flop count by x.
# Within a group the flops of one clock gate follow each other, because a
# link between two gated branches carries their skew into shift hold.
proc chain_groups {units count row_height upward} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set groups {}
  set group {}
  set taken 0
  set index 0
  foreach unit $units {
    lappend group $unit
    incr taken [llength [lindex $unit 0]]
    if {$taken >= round(double($index + 1) * $total / $count) && $index < $count - 1} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  if {[llength $groups] != $count} {
    error "scan: [llength $groups] groups of $total flops for $count chains"
  }

  set ordered {}
  foreach group $groups {
    set flops {}
    foreach branch [branches_in_order $group $upward] {
      lappend flops {*}[serpentine $branch $row_height $upward]
    }
    lappend ordered $flops
  }
  return $ordered
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains by location. Each chain runs through one
# segment of each tree in the order given, with a lockup latch clocked by the
# launching tree between segments. A synchronizer's first stage is always
# followed by its own second stage, so that it feeds one flop only and no
# chain ends on it. Returns {chain {flops}} with a name of the form
# tree:instance for each flop, and latch:instance for each latch.
proc stitch_scan_chains {scan_in scan_out count trees lockup_cell first_stage} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lockup_master [$db findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "scan: no cell $lockup_cell"
  }

  # flops by tree
  set flops_of {}
  foreach tree $trees {
    dict set flops_of $tree {}
  }
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops_of $root]} {
      lappend foreign "[$inst getName] ($root)"
      continue
    }
    dict lappend flops_of $root $inst
  }
  if {[llength $foreign] > 0} {
    error "scan: [llength $foreign] flops on no listed tree, such as [lrange $foreign 0 2]"
  }

  # units: a synchronizer's two stages go together
  set segments {}
  set position 0
  foreach tree $trees {
    set seconds {}
    foreach inst [dict get $flops_of $tree] {
      set name [$inst getName]
      if {[string match $first_stage $name]} {
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {$second eq "NULL" || [lsearch -exact [dict get $flops_of $tree] $second] < 0} {
          error "scan: $name has no second stage on its tree"
        }
        dict set seconds $name $second
      }
    }
    set followers [lmap second [dict values $seconds] {$second getName}]
    set units {}
    foreach inst [dict get $flops_of $tree] {
      set name [$inst getName]
      if {$name in $followers} {
        continue
      }
      set members [list $inst]
      if {[dict exists $seconds $name]} {
        lappend members [dict get $seconds $name]
      }
      lassign [centre_of $inst] x y
      lappend units [list $members $x $y [clock_gate_of $inst]]
    }
    # the first segment runs away from the scan pins, the next ones back towards them
    lappend segments $tree [chain_groups $units $count $row_height [expr {$position % 2}]]
    incr position
  }

  set chains {}
  set spent_ties {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set record {}
    set segment_index 0
    foreach {tree groups} $segments {
      if {$segment_index > 0} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$segment_index"]
        lassign [centre_of $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [root_net $block $launching]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_${segment_index}_q"]
        [$latch findITerm Q] connect $previous
        lappend record "latch:[$latch getName]"
      }
      foreach inst [lindex $groups $chain] {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [net_of $block [$inst findITerm QN] "scan_net_[$inst getId]"]
        lappend record "$tree:[$inst getName]"
        set last $inst
      }
      set launching $tree
      incr segment_index
    }

    # the output port takes the last flop through its port buffer, and the tie behind it goes
    set port_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
    set net $port_net
    set last_buffer ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set last_buffer [$driver getInst]
      set net [[$last_buffer findITerm A] getNet]
    }
    if {$driver ne ""} {
      lappend spent_ties [$driver getInst]
    }
    if {$last_buffer ne ""} {
      set input [$last_buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
      lassign [centre_of $last] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
    lappend chains $chain $record
  }

  # ties left without a load
  foreach tie [lsort -unique $spent_ties] {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
    }
  }
  return $chains
}

# one line a chain, then the chain's elements in shift order; the output is
# the input inverted once for each flop, since the scan flops drive QN only
proc write_scan_chains {path chains scan_in scan_out} {
  set file [open $path w]
  foreach {chain record} $chains {
    set flops [llength [lsearch -all -not $record latch:*]]
    puts $file "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] flops $flops inverted [expr {$flops % 2}]"
    foreach element $record {
      puts $file "  $element"
    }
  }
  close $file
}

# Buffer a net level by level: its loads are cut into groups of at most
# fanout by location, each group behind a buffer at its centre, until the
# driver sees at most fanout loads. Returns the buffers made.
proc buffer_tree {net cell fanout prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  set made {}
  set level 0
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] {}]
    if {[llength $loads] <= $fanout} {
      break
    }
    set located [lmap iterm $loads {concat $iterm [centre_of [$iterm getInst]]}]
    set columns [expr {max(1, round(sqrt(double([llength $loads]) / $fanout)))}]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set located [lsort -integer -index 1 $located]
    set groups {}
    for {set start 0} {$start < [llength $located]} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $located $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        lappend groups [lrange $column $first [expr {$first + $fanout - 1}]]
      }
    }
    set index 0
    foreach group $groups {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lappend made $buffer
      incr index
    }
    incr level
  }
  return $made
}
