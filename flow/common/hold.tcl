proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The record of hold cells: the earlier stage's lines for cells still in the
# database, then the cells new since before whose names match pattern and
# not skip.
proc write_hold_record {path earlier before stage {pattern hold*} {skip ""}} {
  set block [ord::get_db_block]
  set lines {}
  if {$earlier ne ""} {
    set file [open $earlier]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 3 && [$block findInst [lindex $line 0]] ne "NULL"} {
        lappend lines $line
      }
    }
    close $file
  }
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match $pattern $name] && ![string match $skip $name]} {
      lappend lines [list $name [[$inst getMaster] getName] $stage]
      incr added
    }
  }
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "hold: $added cells inserted for hold in $stage, [llength $lines] in the record"
}

proc path_group_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set name [regsub {/[^/]*$} $name {}]
  set module [regsub {\.[^.]*$} $name {}]
  if {$module eq $name} {
    set module top
  }
  return [regsub -all {\[[0-9]+\]} $module {[*]}]
}

# failing hold ends grouped by scene, start and end, to find each group's cause before repair
proc report_hold_groups {path {limit 0.0}} {
  set report [open $path w]
  puts $report [format "%-9s %6s %9s  %s" scene ends worst_ps "start -> end/pin"]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set groups {}
    foreach end [find_timing_paths -path_delay min -scenes $scene_name -slack_max $limit \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$end pin]
      set key "[path_group_of [$end startpoint]] -> [path_group_of $pin]"
      if {[string first / [get_full_name $pin]] >= 0} {
        append key /[regsub {.*/} [get_full_name $pin] {}]
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
      } else {
        dict set groups $key [list 1 $slack]
      }
    }
    dict for {key value} $groups {
      lassign $value count worst
      lappend rows [list $scene_name $count $worst $key]
    }
  }
  if {[info exists rows]} {
    foreach row [lsort -real -index 2 $rows] {
      lassign $row scene_name count worst key
      puts $report [format "%-9s %6d %9.1f  %s" $scene_name $count $worst $key]
    }
  }
  close $report
}

# One delay cell behind each matching input port, ahead of its fanout. It
# is kept from resizing, so that a repair for slew buffers its output instead.
proc delay_inputs {patterns cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  set count 0
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 0} {
        continue
      }
      set name "hold_input_[$bterm getId]"
      set delay [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      set box [$bterm getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      set_dont_touch [get_cells $name]
      incr count
    }
  }
  return $count
}

# a buffer on every input port that meets logic directly
proc buffer_bare_inputs {cell clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clocks || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_[$bterm getId]"]
    set output [odb::dbNet_create $block "port_buffer_[$bterm getId]_out"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
