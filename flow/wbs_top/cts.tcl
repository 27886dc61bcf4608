source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/timing.tcl
source flow/common/hold.tcl
source flow/common/tool.tcl
source flow/wbs_top/clock_tree.tcl

load_stage scan
pad_band_cells
source flow/wbs_top/scenes.tcl
set mode_sdcs [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
read_modes $mode_sdcs
define_scenes $modes
source flow/common/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock gates and clock muxes in SLVT, as every other clock cell
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $name -> base]} {
    error "cts: no kit suffix in $name"
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    error "cts: no SLVT cell for $name"
  }
  $inst swapMaster $master
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    slvt_master $inst
  }
}
foreach port {cache_clk apb_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3} {
  slvt_master [[output_of_net [clock_mux_output $port]] getInst]
}

# cache_clk loads by kind
set root [clock_mux_output cache_clk]
set partition_pins {}
set read_clocks {}
set write_inverters {}
set registers {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$cell eq $partition} {
    lappend partition_pins $iterm
  } elseif {$cell eq $buffer_macro && $pin eq "rclk"} {
    lappend read_clocks $iterm
  } elseif {[string match INV* $cell]} {
    lappend write_inverters $inst
  } elseif {[$iterm isClocked] || [string match ICG* $cell] || [string match DLL* $cell]} {
    lappend registers $iterm
  } else {
    error "cts: cache_clk reaches [$inst getName]/$pin ($cell), which the tree has no place for"
  }
}
if {[llength $partition_pins] != 4 || [llength $read_clocks] != 16} {
  error "cts: cache_clk reaches [llength $partition_pins] partition pins and [llength $read_clocks] read clocks, not 4 and 16"
}
foreach iterm [concat $partition_pins $read_clocks $registers] {
  $iterm disconnect
}

# write clocks: one inverter beside each channel's macros, hung on the register tree below
set write_clocks {}
foreach inst $write_inverters {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      if {[[$iterm getMTerm] getName] ne "wclk"} {
        error "cts: the write clock inverter [$inst getName] also drives [[$iterm getInst] getName]"
      }
      $iterm disconnect
      lappend write_clocks $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength $write_clocks] != 16} {
  error "cts: [llength $write_clocks] write clock pins found, not 16"
}

# the H-tree, from the partition pins up
set pin_x {}
set pin_y 0
foreach iterm $partition_pins {
  lassign [iterm_centre $iterm] x y
  regexp {(\d+)$} [[$iterm getInst] getName] -> channel
  dict set pin_x $channel $x
  set pin_y $y
}
set trunk_y [expr {$pin_y + round($trunk_rise * $dbu)}]
set pair_x(0) [expr {([dict get $pin_x 0] + [dict get $pin_x 1]) / 2}]
set pair_x(1) [expr {([dict get $pin_x 2] + [dict get $pin_x 3]) / 2}]
set centre_x [expr {($pair_x(0) + $pair_x(1)) / 2}]

set trunk_master [$db findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets {}
set leaf_nets {}
foreach iterm $partition_pins {
  regexp {(\d+)$} [[$iterm getInst] getName] -> channel
  set leaf [clock_cell $trunk_master cache_clk_leaf$channel [dict get $pin_x $channel] $trunk_y]
  [$leaf findITerm Y] connect [odb::dbNet_create $block cache_clk_partition$channel]
  $iterm connect [[$leaf findITerm Y] getNet]
  lappend leaf_nets [[$leaf findITerm Y] getNet]
  set leaf_of($channel) $leaf
}
set arms {}
foreach pair {0 1} {
  set arm [clock_cell $trunk_master cache_clk_pair$pair $pair_x($pair) $trunk_y]
  set net [odb::dbNet_create $block cache_clk_pair${pair}_out]
  [$arm findITerm Y] connect $net
  foreach channel [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    [$leaf_of($channel) findITerm A] connect $net
  }
  lappend arms $arm
  lappend trunk_nets $net
}
set centre [clock_cell $trunk_master cache_clk_centre $centre_x $trunk_y]
set centre_net [odb::dbNet_create $block cache_clk_centre_out]
[$centre findITerm Y] connect $centre_net
lappend trunk_nets $centre_net

# A repeater halfway along each arm. Unrepeated, the centre drove both arms
# and the pair buffer its own 250 um, which took 0.51 ps/um against 0.35 on
# the repeated trunk. The inner quarters take their taps from these.
foreach pair {0 1} arm $arms {
  set middle [clock_cell $trunk_master cache_clk_arm$pair [expr {($centre_x + $pair_x($pair)) / 2}] $trunk_y]
  [$middle findITerm A] connect $centre_net
  set net [odb::dbNet_create $block cache_clk_arm${pair}_out]
  [$middle findITerm Y] connect $net
  [$arm findITerm A] connect $net
  set arm_middle($pair) $net
  lappend trunk_nets $net
}

# trunk repeaters from the mux to the centre, at most trunk_step apart
lassign [inst_centre [[output_of_net $root] getInst]] mux_x mux_y
set span [expr {$centre_x - $mux_x}]
set steps [expr {int(ceil($span / ($trunk_step * $dbu)))}]
set downstream $centre
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set x [expr {$mux_x + $span * $step / $steps}]
  set y [expr {$step == 0 ? $mux_y : $trunk_y}]
  set repeater [clock_cell $trunk_master cache_clk_trunk$step $x $y]
  set net [odb::dbNet_create $block cache_clk_trunk${step}_out]
  [$repeater findITerm Y] connect $net
  [$downstream findITerm A] connect $net
  lappend trunk_nets $net
  set downstream $repeater
}
[$downstream findITerm A] connect $root
lappend trunk_nets $root

# Register taps on each arm of the H. The clock gates of each quarter hang
# from a tap of their own, because a gate and the tree behind its 256
# registers take about 100 ps more than an ungated branch, and the tree
# below each gate tap is built with the rest. The inner quarters, between a
# pair and the centre, tap the arm's repeater, which the clock passes some
# 50 ps before it reaches the pair buffer and turns back.
set taps {}
set gate_taps {}
foreach channel {0 1 2 3} {
  set pair [expr {$channel / 2}]
  set x [dict get $pin_x $channel]
  if {abs($x - $centre_x) < abs($pair_x($pair) - $centre_x)} {
    set arm_net $arm_middle($pair)
  } else {
    set arm_net [[$leaf_of($channel) findITerm A] getNet]
  }
  set tap [clock_cell $trunk_master cache_clk_tap$channel $x [expr {$trunk_y + $row_height}]]
  [$tap findITerm A] connect $arm_net
  set net [odb::dbNet_create $block cache_clk_registers$channel]
  [$tap findITerm Y] connect $net
  dict set taps $channel $net
  set gate_tap [clock_cell $trunk_master cache_clk_gates$channel $x [expr {$trunk_y + 2 * $row_height}]]
  [$gate_tap findITerm A] connect $arm_net
  set net [odb::dbNet_create $block cache_clk_gates${channel}_out]
  [$gate_tap findITerm Y] connect $net
  dict set gate_taps $channel $net
}
set gates_of {}
foreach iterm $registers {
  lassign [iterm_centre $iterm] x
  set nearest [nearest_channel $pin_x $x]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [dict get $gate_taps $nearest]
    dict lappend gates_of $nearest $iterm
  } else {
    $iterm connect [dict get $taps $nearest]
  }
}

# each gate tap stands at the middle of its gates
dict for {channel pins} $gates_of {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [iterm_centre $iterm] pin_x_now pin_y_now
    incr x $pin_x_now
    incr y $pin_y_now
  }
  set tap [[output_of_net [dict get $gate_taps $channel]] getInst]
  $tap setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# scan_clk reaches the two west muxes and then runs east along the south
# band. Each mux but that of cache_clk takes it through a branch buffer of
# its own, where the tree is delayed in shift mode alone.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend scan_loads $iterm
  }
}
foreach iterm $scan_loads {
  $iterm disconnect
}
lassign [iterm_centre [lindex [[$block findBTerm scan_clk] getBPins] 0]] scan_x scan_y
set feed [clock_cell $trunk_master scan_clk_feed [expr {$scan_x + 2 * $row_height}] $scan_y]
[$feed findITerm A] connect $scan_net
set feed_net [odb::dbNet_create $block scan_clk_feed_out]
[$feed findITerm Y] connect $feed_net
lappend trunk_nets $feed_net
set cache_mux [[output_of_net $root] getInst]
set muxes {}
foreach iterm $scan_loads {
  dict lappend muxes [$iterm getInst] $iterm
}
set south {}
set scan_branches {}
dict for {mux pins} $muxes {
  lassign [inst_centre $mux] x y
  if {$mux eq $cache_mux} {
    foreach iterm $pins {
      $iterm connect $feed_net
    }
  } elseif {$y < $trunk_y / 2} {
    dict set south $x $mux
  } else {
    set branch [clock_cell $trunk_master scan_clk_branch_west $x [expr {$y - $row_height}]]
    [$branch findITerm A] connect $feed_net
    set net [odb::dbNet_create $block scan_clk_branch_west_out]
    [$branch findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend scan_branches $net $mux
  }
}
set upstream $feed_net
set index 0
foreach x [lsort -integer [dict keys $south]] {
  set mux [dict get $south $x]
  lassign [inst_centre $mux] mux_x mux_y
  set repeater [clock_cell $trunk_master scan_clk_south$index $mux_x [expr {$mux_y + $row_height}]]
  [$repeater findITerm A] connect $upstream
  set upstream [odb::dbNet_create $block scan_clk_south${index}_out]
  [$repeater findITerm Y] connect $upstream
  lappend trunk_nets $upstream
  set branch [clock_cell $trunk_master scan_clk_branch$index $mux_x [expr {$mux_y + 2 * $row_height}]]
  [$branch findITerm A] connect $upstream
  set net [odb::dbNet_create $block scan_clk_branch${index}_out]
  [$branch findITerm Y] connect $net
  foreach iterm [dict get $muxes $mux] {
    $iterm connect $net
  }
  lappend scan_branches $net $mux
  incr index
}
if {$index != 4 || [llength $scan_branches] != 10} {
  error "cts: scan_clk reaches $index muxes in the south band and [expr {[llength $scan_branches] / 2}] with a branch, not 4 and 5"
}

# The idle functional clock inputs meet scan_clk at each mux, where shift
# mode times them as data; their nets are kept from hold repair.
foreach port {cache_clk apb_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3} {
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}

# wires of the trunk and the H
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net [concat $trunk_nets $leaf_nets] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
hold_net_layers $trunk_layers [lmap net [concat $trunk_nets $leaf_nets] {$net getName}]
match_net_lengths 2.0 [lmap net $leaf_nets {$net getName}]
detailed_placement
set_dont_touch [get_cells {cache_clk_* scan_clk_*}]
foreach inst [$block getInsts] {
  if {[regexp {^(cache|scan)_clk_} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# trees below the taps, behind the clock gates, and of the other clocks
set clock_nets [lmap net [concat [dict values $taps] [dict values $gate_taps]] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {apb_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3} {
  lappend clock_nets [[clock_mux_output $port] getName]
}

# Each functional clock port reaches its multiplexer through a buffer beside
# the pin, as scan_clk does, so that no port meets logic directly.
foreach port {cache_clk apb_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3} {
  set port_net [[$block findBTerm $port] getNet]
  unset_dont_touch [get_nets [$port_net getName]]
  set loads [lmap iterm [$port_net getITerms] {set iterm}]
  lassign [iterm_centre [lindex [[$block findBTerm $port] getBPins] 0]] x y
  set feed [clock_cell $trunk_master ${port}_feed $x $y]
  set net [odb::dbNet_create $block ${port}_feed_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$feed findITerm A] connect $port_net
  [$feed findITerm Y] connect $net
  set_dont_touch [get_cells ${port}_feed]
  set_dont_touch [get_nets [list [$port_net getName] ${port}_feed_out]]
}
estimate_parasitics -placement
build_clock_trees [dict create max_skew $clock_max_skew sink_slew $clock_sink_slew load_ratio $clock_load_ratio] \
  -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none

# The trees behind the staging's clock gates, 256 registers each, end last.
# Every other branch, the partitions' registers by their Liberty among them,
# is delayed at its root to the mean of the gated branches, held under a cap
# below the insertion limit. Where the partitions' registers end later than
# that mean, as in a 6 to 1 strip, the target is their arrival instead,
# because a partition can only be delayed and an earlier target adds skew.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}

# every mode is timed on the tree only once the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $mode_sdcs
set arrivals {}
foreach net $gated {
  set arrival [branch_arrival $net]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set gated_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set partition_mean [partition_register_arrival $partition_pins $::env(PARTITION_LIB_SS)]
set target [expr {min($register_target_cap, max($gated_mean, $partition_mean))}]
puts [format "balance: gated branches %.1f ps, partition registers %.1f ps" $gated_mean $partition_mean]
set measured {}
foreach net [concat [dict values $taps] $gated] {
  lappend measured $net [list branch_arrival $net]
}
foreach iterm $partition_pins {
  lappend measured [$iterm getNet] [list partition_register_arrival [list $iterm] $::env(PARTITION_LIB_SS)]
}
balance_branches $measured $target $balance_buffer $balance_tolerance $::env(LAYOUT_DIR)/cts.balance.rpt

# In shift mode every tree runs on scan_clk, and a tree that ends early
# fails hold at the ports and on the functional paths between domains, so
# each mux's scan_clk branch is delayed to the same mean.
set scan_target [partition_register_arrival $partition_pins $::env(PARTITION_LIB_SS) shift_SS scan_clk early]
set measured {}
foreach {net mux} $scan_branches {
  lappend measured $net [list mux_branch_arrival $mux $::env(PARTITION_LIB_SS)]
}
balance_branches $measured $scan_target $balance_buffer $balance_tolerance $::env(LAYOUT_DIR)/cts.scan_balance.rpt
set_dont_touch [get_cells -quiet clock_balance*]

# Read and write clocks of each channel's macros from a buffer and an
# inverter of their own, which a macro's clock pins would otherwise slow by
# some 100 ps. The write inverter hangs on the register tree's nearest leaf.
# The read buffer hangs on the register tap's own output, ahead of the delay
# buffers that balance the tap's tree, and gets delay buffers of its own:
# behind the tree's delay buffers the read clocks of u_buffer3 arrived at
# 692 ps, past the specification's 595 ps to every sink.
set leaves [register_leaves [dict values $taps]]
set read_master [$db findMaster $rclk_buffer]
set inverter_master [$db findMaster $wclk_inverter]
set read_branches {}
foreach channel {0 1 2 3} {
  set reads [lsearch -all -inline -regexp [lmap iterm $read_clocks {list [[$iterm getInst] getName] $iterm}] "^u_buffer$channel\\."]
  set writes [lsearch -all -inline -regexp [lmap iterm $write_clocks {list [[$iterm getInst] getName] $iterm}] "^u_buffer$channel\\."]
  if {[llength $reads] != 4 || [llength $writes] != 4} {
    error "cts: channel $channel has [llength $reads] read and [llength $writes] write clock pins, not 4 each"
  }
  set tap_output [[$block findInst cache_clk_tap$channel] findITerm Y]
  set tap [list [list [$tap_output getNet] {*}[iterm_centre $tap_output]]]
  set driver [macro_clock_driver $read_master read_clock$channel [lmap pair $reads {lindex $pair 1}] $tap]
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins read_clock$channel/A] \
    -buffer_name read_clock_head -net_name read_clock_head
  lappend read_branches [[$driver findITerm A] getNet] [list macro_clock_arrival [lmap pair $reads {lindex $pair 1}]]
  macro_clock_driver $inverter_master write_clock$channel [lmap pair $writes {lindex $pair 1}] $leaves
}
detailed_placement
estimate_parasitics -placement
read_modes $mode_sdcs
balance_branches $read_branches $target $balance_buffer $balance_tolerance $::env(LAYOUT_DIR)/cts.read_balance.rpt
detailed_placement
set_dont_touch [get_cells {read_clock* write_clock* clock_balance*}]

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $mode_sdcs
report_clock_latency
report_insertion $::env(LAYOUT_DIR)/cts.insertion.rpt $partition_pins $::env(PARTITION_LIB_SS)

set before [instance_names]
# Only cells of failing paths are changed, and the ch_clk groups, whose
# only misses are the scan links into the partitions, are left alone.
repair_setup_paths failing
detailed_placement
check_placement -verbose
write_hold_record $::env(LAYOUT_DIR)/cts.cells "" $before cts

estimate_parasitics -placement
report_scenes $::env(LAYOUT_DIR)/cts.scenes.rpt
report_stage_timing cts
save_stage cts
