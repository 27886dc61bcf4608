# registers behind a clock gate, through its buffers, by the timer's names,
# which the database writes with escaped brackets
proc gate_registers {gate} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set names {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[$iterm isClocked]} {
        lappend names [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $names
}

# the same cell in another drive strength, with the threshold voltage kept
# A clock gate that synthesis keeps comes marked dont-touch. The mark is
# lifted for the swap, which keeps the gate's function, and set again.
proc resize {inst family} {
  set name [[$inst getMaster] getName]
  if {![regexp {_(ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
    error "clock: no kit suffix in $name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [get_lib_cells ${family}_$suffix]
  $inst setDoNotTouch $kept
}

# Late arrival at SS, midway between early and late, against the mean of
# every register of the clock, as sign-off measures port skew.
proc size_late_gates {clock ports share gate_family buffer_family path} {
  set block [ord::get_db_block]
  set_mode func
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![catch {clock_arrival [get_pins [$inst getName]/CLK] $clock func_SS} arrival]} {
      dict set arrivals [string map {\\ {}} [$inst getName]] $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set limit [expr {$mean + $share * $period}]
  set port_cells [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -only_cells]
  lappend port_cells {*}[get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -only_cells]
  set port_registers {}
  foreach cell $port_cells {
    dict set port_registers [get_full_name $cell] 1
  }
  set report [open $path w]
  puts $report [format "mean %.1f ps over %d registers, limit %.1f ps" $mean [dict size $arrivals] $limit]
  set sized 0
  foreach gate [$block getInsts] {
    if {![string match ICGx1_* [[$gate getMaster] getName]]} {
      continue
    }
    set latest ""
    foreach name [gate_registers $gate] {
      if {[dict exists $port_registers $name] && [dict exists $arrivals $name]} {
        set arrival [dict get $arrivals $name]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    if {$latest eq "" || $latest <= $limit} {
      continue
    }
    resize $gate $gate_family
    set driver [[output_of_net [[$gate findITerm CLK] getNet]] getInst]
    set driver_master [[$driver getMaster] getName]
    if {[regexp {^BUFx([0-9]+)} $driver_master -> drive] && $drive < 12} {
      resize $driver $buffer_family
    }
    puts $report [format "%-56s %7.1f ps, driver %s %s" [string map {\\ {}} [$gate getName]] $latest [$driver getName] $driver_master]
    incr sized
  }
  puts $report "$sized gates sized"
  close $report
  puts "clock: $sized gates sized, mean $mean ps, limit $limit ps"
}
