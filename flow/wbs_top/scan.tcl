source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/scan_chains.tcl

load_stage global_place
pad_band_cells
source flow/common/kit.tcl
read_constraints $::env(SDC_FILE)
source flow/common/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# trees, named by the clock port whose mux drives them
set tree_of_root {}
set root_net_of {}
foreach port $scan_clock_ports {
  set muxes [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "scan: $port drives [llength $muxes] cells, not one clock mux"
  }
  dict set tree_of_root [[lindex $muxes 0] getName] $port
  dict set root_net_of $port [root_net $block [[lindex $muxes 0] getName]]
}

set flops_of {}
foreach port $scan_clock_ports {
  dict set flops_of $port {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $tree_of_root $root]} {
    error "scan: [$inst getName] is clocked from $root, on no scan clock mux"
  }
  dict lappend flops_of [dict get $tree_of_root $root] $inst
}

# units of one flop, or a synchronizer's two stages in order
proc tree_units {flops} {
  global block first_stage_pattern
  set seconds {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match $first_stage_pattern $name]} {
      set second [$block findInst [string map {stage1 stage2} $name]]
      if {$second eq "NULL" || [lsearch -exact $flops $second] < 0} {
        error "scan: $name has no second stage on its tree"
      }
      dict set seconds $name $second
    }
  }
  set followers [lmap second [dict values $seconds] {$second getName}]
  set units {}
  foreach inst $flops {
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
  return $units
}

# the register file's and the top's cache_clk flops are cut into one group per chain
set groups {}
foreach port $sliced_trees {
  set units [tree_units [dict get $flops_of $port]]
  dict set groups $port [chain_groups $units $scan_chains $row_height 1]
}

set partitions {}
foreach channel {0 1 2 3} {
  set inst [$block findInst u_channel$channel]
  if {$inst eq "NULL"} {
    error "scan: no partition u_channel$channel"
  }
  lappend partitions $inst
}

# buffers and inverters whose output drives nothing, until none is left
proc prune_dangling {} {
  global block
  set removed 0
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set pruned 1
      }
    }
  }
  return $removed
}

# partition scan inputs leave the shared scan_in nets of the netlist
foreach partition $partitions {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    [$partition findITerm "scan_in\[$chain\]"] disconnect
  }
}
set removed [prune_dangling]

# A lockup latch stands beside the element that it feeds, because its output
# has only half a cycle from the falling edge, while the wire ahead of it may
# borrow into the transparent phase.
proc add_lockup {chain index tree} {
  global block lockup_master root_net_of previous record waiting_latch
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
  set waiting_latch $latch
  [$latch findITerm CLK] connect [dict get $root_net_of $tree]
  [$latch findITerm D] connect $previous
  set previous [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
  [$latch findITerm Q] connect $previous
  lappend record "latch:[$latch getName]"
}

# A partition's scan input is held at 0 while scan_en is low, as the RTL ties
# it, so that the chain's data does not toggle the partition in functional
# operation and the partition sees the same inputs as in the RTL.
proc gate_partition_input {chain channel scan_pin} {
  global block gate_master previous scan_enable
  set gate [odb::dbInst_create $block $gate_master "scan_gate_${channel}_$chain"]
  set gated [odb::dbNet_create $block "scan_gate_${channel}_${chain}_out"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm $scan_enable] getNet]
  [$gate findITerm Y] connect $gated
  $scan_pin connect $gated
  lassign [pin_place $scan_pin] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc place_waiting_latch {place} {
  global waiting_latch
  if {$waiting_latch eq ""} {
    return
  }
  lassign $place x y
  $waiting_latch setLocation $x $y
  $waiting_latch setPlacementStatus PLACED
  set waiting_latch ""
}

proc add_flops {tree flops} {
  global block previous record
  foreach inst $flops {
    place_waiting_latch [centre_of $inst]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_net_[$inst getId]"]
    lappend record "$tree:[$inst getName]"
  }
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain that ended on the second stage of the apb_clk reset synchronizer
# took its output across to scan_out, a crossing that sign-off could not
# place (run r21). A synchronizer at the end of a slice moves to its front.
proc last_not_synchronizer {flops} {
  global first_stage_pattern
  set second_stage_pattern [string map {stage1 stage2} $first_stage_pattern]
  set moves 0
  while {[llength $flops] > 2 && [string match $second_stage_pattern [[lindex $flops end] getName]] && [incr moves] <= [llength $flops]} {
    if {![string match $first_stage_pattern [[lindex $flops end-1] getName]]} {
      error "scan: [[lindex $flops end] getName] ends a slice without its first stage before it"
    }
    set flops [concat [lrange $flops end-1 end] [lrange $flops 0 end-2]]
  }
  return $flops
}

# Chain i runs from its west pin through each partition's chain i, which
# starts on its ch_clk tree and ends on cache_clk, then back west through the
# register file's flops to its output pin. The top's cache_clk slice i is
# taken where the chain passes it, between the partitions on either side of
# its mean x, so that no link crosses the strip more than the return does.
# The top's two ch_clkK flops of each channel's reset synchronizer lead the
# partition segment of chain K, on the same tree. The scan inputs are timed
# on cache_clk, so a chain that enters a partition first still passes a
# cache_clk lockup latch on its way.
set partition_x {}
foreach partition $partitions {
  lappend partition_x [lindex [centre_of $partition] 0]
}
set chains {}
set spent_ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $port_net
  set loads [loads_of $port_net]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach iterm [loads_of $previous] {
    error "scan: scan_in\[$chain\] still drives [[$iterm getInst] getName]"
  }
  set record {}
  set index 0
  set waiting_latch ""

  set slice [lindex [dict get $groups cache_clk] $chain]
  set slice_x 0
  foreach inst $slice {
    incr slice_x [lindex [centre_of $inst] 0]
  }
  set slice_x [expr {$slice_x / [llength $slice]}]
  set slot 0
  foreach x $partition_x {
    if {$x < $slice_x} {
      incr slot
    }
  }

  set position 0
  foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> channel
    if {$position == $slot} {
      if {$position > 0} {
        add_lockup $chain [incr index] cache_clk
      }
      add_flops cache_clk $slice
    }
    add_lockup $chain [incr index] cache_clk
    if {$chain == $channel} {
      set pair {}
      foreach unit [tree_units [dict get $flops_of ch_clk$channel]] {
        lappend pair {*}[lindex $unit 0]
      }
      add_flops ch_clk$channel $pair
    }
    set scan_pin [$partition findITerm "scan_in\[$chain\]"]
    place_waiting_latch [pin_place $scan_pin]
    gate_partition_input $chain $channel $scan_pin
    set output [$partition findITerm "scan_out\[$chain\]"]
    set previous [net_of $block $output "scan_partition_${channel}_$chain"]
    lappend record "partition:[$partition getName]"
    incr position
  }
  if {$slot == [llength $partitions]} {
    add_lockup $chain [incr index] cache_clk
    add_flops cache_clk $slice
  }
  add_lockup $chain [incr index] cache_clk
  add_flops apb_clk [last_not_synchronizer [lindex [dict get $groups apb_clk] $chain]]

  # the output port takes the chain through its port buffer, and the tie behind it goes
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last_buffer ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set last_buffer [$driver getInst]
    set net [[$last_buffer findITerm A] getNet]
  }
  if {$driver ne ""} {
    lappend spent_ties [$driver getInst]
  }
  if {$last_buffer eq ""} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set input [$last_buffer findITerm A]
  $input disconnect
  $input connect $previous
  if {$waiting_latch ne ""} {
    error "scan: [$waiting_latch getName] feeds no element"
  }
  lappend chains $chain $record
}

# ties and buffers left without a load
foreach tie [lsort -unique $spent_ties] {
  set busy 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads_of $net]] + [llength [$net getBTerms]] > 0} {
      set busy 1
    }
  }
  if {!$busy} {
    odb::dbInst_destroy $tie
    incr removed
  }
}
incr removed [prune_dangling]

# One line a chain, then its elements in shift order. The partitions'
# segments are counted in their own record, and the scan flops drive QN
# alone, so a chain inverts once for each flop.
set file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
foreach {chain record} $chains {
  set flops [llength [lsearch -all -not -regexp $record {^(latch|partition):}]]
  set through [lmap element [lsearch -all -inline $record partition:*] {string range $element 10 end}]
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] top_flops $flops partitions [join $through ,]"
  foreach element $record {
    puts $file "  $element"
  }
}
close $file
foreach {chain record} $chains {
  puts "scan: chain $chain, [llength [lsearch -all -not -regexp $record {^(latch|partition):}]] top flops,\
    [llength [lsearch -all $record latch:*]] latches, [llength [lsearch -all $record partition:*]] partitions"
}
puts "scan: $removed ties and buffers without a load removed"

# scan enable tree
# Placement buffered scan_en as any input. It is taken down and built again
# by location, the partition pins among its loads.
set enable_net [[$block findBTerm $scan_enable] getNet]
set pending [list $enable_net 0]
set tree_cells {}
set enable_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell]} {
      lappend tree_cells $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $cell]}]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend enable_pins $iterm
    }
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $tree_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set tree [buffer_tree $enable_net $scan_enable_buffer $scan_enable_fanout scan_enable]
puts "scan: scan_en drives [llength $enable_pins] pins through [llength $tree] buffers, [llength $tree_cells] cells of the old tree removed"

# long chain links across the strip, and the scan_en and scan_mode nets
# Under case analysis the timer gives the scan ports' nets no parasitics, so
# repair passed over them and left the inverted scan_mode select running
# along the strip from one INVx1. The case analysis is lifted for this repair
# and set again after, with the values of the functional constraints.
set scan_case {scan_mode 0 scan_en 0}
unset_case_analysis [get_ports [dict keys $scan_case]]
estimate_parasitics -placement
repair_design
dict for {port value} $scan_case {
  set_case_analysis $value [get_ports $port]
}
detailed_placement
check_placement -verbose
check_endpoints

write_verilog $::env(LAYOUT_DIR)/scan.v
save_stage scan
