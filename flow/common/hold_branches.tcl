# Pins whose setup slack at this corner is under limit, one a line with the
# slack, for a later round at another corner (times in the timer's unit).
proc write_setup_pins {path limit} {
  set file [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $limit} {
        puts $file "[get_full_name $pin] $slack"
        incr count
      }
    }
  }
  close $file
  puts "hold: $count pins under $limit of setup slack"
}

# Hold cells on the failing path's own branch. A hold repair at the fast
# corner alone sees no slow-corner setup slack and may put its cells where
# a setup-critical path shares the net. For each end under margin of hold
# slack here, the delay goes in front of the path's input pin nearest the
# end whose slow-corner setup slack can pay for it, and so delays that pin
# alone. setup_pins lists the pins that a slow-corner round left under
# limit of setup slack; a pin not listed has limit. A cell that takes d of
# setup slack from its branch here is taken to take ratio times d at the
# slow corner, and a pin keeps guard of its setup slack. A cell grows through cells until the end meets the
# margin, and a pin takes at most max_cells cells. The setup slack that
# earlier cells of this round have taken from a pin here, through it or
# ahead of it, is taken ratio times from its listed slack, since the list
# was written before the round.
proc delay_hold_branches {margin setup_pins limit ratio guard cells max_cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set setup {}
  set file [open $setup_pins]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set setup [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  set ends {}
  set end_pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    set pin [get_full_name $end_pin]
    if {[dict exists $ends $pin]} {
      continue
    }
    dict set end_pins $pin $end_pin
    # the data path's input pins from the end back to its startpoint, none
    # of the clock network behind it
    set start [get_full_name [$end startpoint]]
    set names {}
    foreach path_pin [[$end path] pins] {
      lappend names [get_full_name $path_pin]
    }
    if {[lindex $names end] eq $pin} {
      set names [lreverse $names]
    }
    if {[lindex $names 0] ne $pin || [lsearch -exact $names $start] < 0} {
      error "hold: the path to $pin does not run from its startpoint $start"
    }
    set loads {}
    foreach name [lrange $names 0 [expr {[lsearch -exact $names $start] - 1}]] {
      if {[string first / $name] >= 0 && [get_property [get_pins $name] direction] eq "input"} {
        lappend loads $name
      }
    }
    dict set ends $pin $loads
  }
  set start_setup {}
  dict for {end loads} $ends {
    foreach load $loads {
      if {![dict exists $start_setup $load]} {
        dict set start_setup $load [get_property [get_pins $load] slack_max]
      }
    }
  }
  set count 0
  set serial 0
  set left 0
  dict for {end loads} $ends {
    set first [get_property [dict get $end_pins $end] slack_min]
    set slack $first
    if {$slack >= $margin} {
      continue
    }
    set branch ""
    foreach load $loads {
      set room [expr {[dict exists $setup $load] ? [dict get $setup $load] : $limit}]
      set before [dict get $start_setup $load]
      set now [get_property [get_pins $load] slack_max]
      if {$before ne "INF" && $now ne "INF" && $now < $before} {
        set room [expr {$room - $ratio * ($before - $now)}]
      }
      if {$room - $guard >= $ratio * ($margin - $slack)} {
        set branch $load
        break
      }
    }
    if {$branch eq ""} {
      puts "hold: no branch of $end has the setup slack for a delay"
      incr left
      continue
    }
    # The cells' cost is read here as the loss of setup slack at the branch,
    # which every path through it bears, not as the end's gain in hold
    # slack: when a cell mends one path to the end, another path to it may
    # become its worst.
    set setup_before [get_property [get_pins $branch] slack_max]
    set added 0
    set full 0
    while {$slack < $margin && $added < $max_cells && !$full} {
      set inst [$block findInst [regsub {/[^/]*$} $branch {}]]
      set iterm [$inst findITerm [regsub {.*/} $branch {}]]
      set net [$iterm getNet]
      incr count
      set name "hold_branch_[incr serial]"
      while {[$block findInst $name] ne "NULL"} {
        set name "hold_branch_[incr serial]"
      }
      set delay [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] $name]
      set output [odb::dbNet_create $block ${name}_out]
      $iterm disconnect
      $iterm connect $output
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr added
      set fitted ""
      set previous $slack
      foreach cell $cells {
        if {[get_property [get_cells $name] ref_name] ne $cell} {
          replace_cell [get_cells $name] $cell
        }
        set slack [get_property [dict get $end_pins $end] slack_min]
        set setup_now [get_property [get_pins $branch] slack_max]
        if {$setup_before ne "INF" && $setup_now ne "INF" \
              && $room - $guard < $ratio * ($setup_before - $setup_now)} {
          set full 1
          break
        }
        set fitted $cell
        if {$slack >= $margin} {
          break
        }
      }
      if {$full && $fitted ne ""} {
        replace_cell [get_cells $name] $fitted
      } elseif {$full} {
        # not even the smallest cell fits: the pin goes back to its net
        [$delay findITerm A] disconnect
        $iterm disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        $iterm connect $net
        incr count -1
        incr added -1
      }
      set slack [get_property [dict get $end_pins $end] slack_min]
      # a cell that the end's worst path does not pass ends the branch
      if {$slack - $previous < 1.0} {
        set full 1
      }
    }
    puts [format "hold: %s, %d cells before %s, slack %.1f" $end $added $branch $slack]
    if {$slack < $margin} {
      incr left
    }
  }
  puts "hold: $count cells on [dict size $ends] ends' own branches, $left ends left"
}
