source flow/wbs_channel/setup.tcl
source flow/common/lef.tcl
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: no design in $::env(DEF_FILE)"
}
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# targets of the specification
set target_utilization 0.58
set utilization_tolerance 0.01
set top_layer M6
set sides {
  north {in_* lk_* rate_* cache_clk cache_rst_n scan_mode scan_en scan_in* scan_out*}
  east {buf_*}
  south {ch_*}
}

# flow settings against the targets
if {$utilization != $target_utilization} {
  miss "setup utilization $utilization, target $target_utilization"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set highest [$tech findLayer [lindex [split $range -] 1]]
  if {$highest eq "NULL"} {
    miss "setup $name layers $range name no layer"
  } elseif {[$highest getRoutingLevel] > $top_level} {
    miss "setup $name layers $range reach above $top_layer"
  }
}
if {$supply_pin_layer ne $top_layer} {
  miss "setup supply pins on $supply_pin_layer, not $top_layer"
}

# outline and keep-out margin
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {round($core_margin * $dbu)}]
foreach {side gap} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
                          south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {$gap < $margin} {
    miss "core lies [expr {double($gap) / $dbu}] um from the $side edge, keep-out is $core_margin um"
  }
}

# utilization of the core, taps left out; before placement it must be the starting figure
set cell_area 0.0
set placed 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    miss "macro $cell in the partition"
    continue
  }
  if {[string match TAPCELL* $cell]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isPlaced]} {
    incr placed
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "[$inst getName] lies in the keep-out margin"
    }
  }
}
set utilization_now [expr {$cell_area / [$core area]}]
if {$placed == 0} {
  if {abs($utilization_now - $target_utilization) > $utilization_tolerance} {
    miss "starting utilization [format %.3f $utilization_now], target $target_utilization"
  }
} elseif {$utilization_now > $target_utilization + 0.1} {
  miss "placed utilization [format %.3f $utilization_now] has grown beyond [expr {$target_utilization + 0.1}]"
}

# pins by side and layer
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box xMin] == [$die xMin]} {return west}
  return inside
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    miss "port $name has no side in the floorplan"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    miss "port $name is not placed"
    continue
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    miss "port $name is on the $side edge, not $wanted"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "port $name on [[$box getTechLayer] getName]"
      }
    }
  }
  incr pins
}

# nothing drawn above the partition's top layer
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# scan: every flop a scan flop, scan and gate enables from scan_en through buffers and inverter pairs
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    miss "[$inst getName] is a $cell, not a scan flop"
  } elseif {[string match SDF* $cell] || [string match ICG* $cell]} {
    if {[string match SDF* $cell]} {
      incr flops
    } else {
      incr gates
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || ![from_port [$enable getNet] $scan_enable]} {
      miss "[$inst getName] has SE off $scan_enable"
    }
  }
}
if {$flops == 0} {
  miss "no scan flop found"
}
if {$pins == 0} {
  miss "no signal port found"
}

puts [format "check_floorplan: %s, utilization %.3f, %d ports, %d scan flops, %d clock gates, %d misses" \
  [file tail $::env(DEF_FILE)] $utilization_now $pins $flops $gates $misses]
if {$misses > 0} {
  exit 1
}
