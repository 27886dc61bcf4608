source flow/wbs_top/setup.tcl
source flow/common/stage.tcl
source flow/common/hold.tcl
source flow/common/hold_branches.tcl
source flow/common/tool.tcl
source flow/wbs_top/wiring.tcl

# One corner a session, as sign-off times them. With all three loaded, the
# fast corner took part of the slow corner's delays and showed shift-mode
# hold met by 10 ps on ends that missed by 40 ps on their own.
set corner $::env(CORNER)
set corners [list $corner]
set stage $::env(STAGE)

load_stage $::env(FROM_STAGE)
source flow/wbs_top/scenes.tcl
set ::clock_tree_built 1
set mode_sdcs [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
read_modes $mode_sdcs
define_scenes $modes
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# extracted parasitics, with the constraints read after them, since the
# port budgets follow the extracted tree
# The scan chains return across the strip into lockup latches, which borrow
# into their transparent phase. This extraction read such a link 33 ps
# faster than sign-off's did, so the repair here allows those latches 480 ps
# of borrowing, where sign-off allowed 510.
set lockup_borrow 480
proc extract_and_time {spef} {
  global kit mode_sdcs lockup_borrow
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_modes $mode_sdcs
  set_max_time_borrow $lockup_borrow [get_cells scan_lockup_*]
}
remove_fillers
extract_and_time $::env(LAYOUT_DIR)/$stage.spef
report_scenes $::env(LAYOUT_DIR)/$stage.before.rpt

proc placement_of {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [instance_names]
set placed [placement_of]

global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]

# clock gates of late port registers
# Behind the intake skids' ICGx1 gates the tree builder built four levels,
# which reached port registers 65 ps after the mean of the clock's registers
# at sign-off (run r12), where its port skew allows 5% of the period. On the
# first repair, a gate whose port registers end more than 2.5% of the period
# after that mean becomes an ICGx3, and the clock buffer that drives it a
# BUFx12f. A larger gate gained no more in a trial on the r12 layout.
set cache_ports {wbd_* wbf_* lkp_*}
if {$::env(GATE_SIZING)} {
  source flow/wbs_top/clock_tree.tcl
  source flow/wbs_top/gate_sizing.tcl
  size_late_gates cache_clk $cache_ports 0.025 ICGx3 BUFx12f $::env(LAYOUT_DIR)/$stage.gates.rpt
}

# Setup is repaired at the slow corner and hold at each corner. This timer
# read fast-corner hold 12 to 15 ps better than sign-off did on the same
# layout, so hold aims 20 ps past zero here. The fast corner's hold cells
# then cost setup on a few intake inputs at the slow corner, so the slow
# corner comes last once more. Its resizing took about 10 ps more from
# fast-corner hold on those inputs, so the fast corner aims 30 ps past zero.
set eco_setup_margin 10
set eco_hold_margin [expr {$corner eq "FF" ? 30 : 20}]
# Four pins of the routed top ended up to 11.5 ps over the slow corner's
# 320 ps slew limit at sign-off (run r21), where no stage had repaired slew
# since global route. The general repair on estimated wires then buffered
# 3,368 nets and cost 120 ps of setup, so each slow-corner round sizes up
# only the drivers of pins over 290 ps on this extraction, mostly scan flops
# whose QN drives a long chain link.
set slew_target 290
proc size_slow_drivers {target} {
  global mode_sdcs
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $target [current_design]
  }
  set_mode func
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 1000 [current_design]
  }
  set_mode func
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map [list \[ {\[} \] {\]}] $name]]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
      }
    }
  }
  set sized 0
  set repeated 0
  foreach name [dict keys $drivers] {
    set cell [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_.*)$} $cell -> head drive tail]} {
      puts "eco: slew at $name ($cell), which has no larger size"
      continue
    }
    for {set larger [expr {$drive + 1}]} {$larger <= $drive + 3} {incr larger} {
      if {[get_lib_cells -quiet $head$larger$tail] ne ""} {
        replace_cell [get_cells $name] $head$larger$tail
        incr sized
        break
      }
    }
    if {[get_property [get_cells $name] ref_name] eq $cell} {
      puts "eco: slew at $name ($cell), which has no larger size"
      incr repeated [repeat_far_pins $name [lsort -unique [dict get $drivers $name]]]
    }
  }
  puts "eco: [dict size $drivers] drivers of pins over $target ps, $sized sized up, $repeated far pins repeated"
}

# A driver at its largest size whose slow pins lie far from it gets one
# repeater for them, halfway to their centre, since the wire and not the load
# sets the slew there. In run r25 a BUFx24 drove a pin 168 um away at 338 ps.
set repeat_distance 40
proc db_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc repeat_far_pins {driver pins} {
  global repeat_distance
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[db_instance $driver] getLocation] source_x source_y
  regexp {_(ASAP7_75t_[A-Z]+)$} [get_property [get_cells $driver] ref_name] -> suffix
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[db_instance [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    if {(abs($x - $source_x) + abs($y - $source_y)) / double($scale) >= $repeat_distance} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set x [expr {($source_x + $centre_x) / 2.0 / $scale}]
  set y [expr {($source_y + $centre_y) / 2.0 / $scale}]
  insert_buffer -buffer_cell [get_lib_cells BUFx12f_$suffix] -load_pins $far -location [list $x $y] \
    -buffer_name slew_repeater -net_name slew_repeater
  puts [format "eco: repeater for %d pins of %s, %.1f um from it" [llength $far] $driver \
          [expr {(abs($centre_x - $source_x) + abs($centre_y - $source_y)) / $scale}]]
  return [llength $far]
}

if {$corner eq "SS"} {
  size_slow_drivers $slew_target
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
# A fast-corner round after a slow-corner round puts its hold cells on the
# failing paths' own branches first, on pins whose slow-corner setup slack
# pays for them. In a trial of such a round on run r23's layout, the general
# repair met hold on the two wbf_addr[2] ends of the flush skid's address
# registers with cells on the input's shared net, and the channel hash
# behind the same net then missed setup at SS by 132 ps at sign-off. The slow round lists the pins under 250 ps
# of setup slack. A hold cell at SS took 2.5 to 4 times its delay at FF in
# that run's reports, so a delay costs 4 times itself, and each pin keeps
# 20 ps of its setup slack.
# The general repair then takes only the ends that no branch could pay for,
# and only to 20 ps, which the 12 to 15 ps that this timer reads better
# than sign-off still leave met: on run r23's layout it spent 45 cells and
# 22 resizes on five such ends, all of them 23 ps or more past zero here,
# mostly on the channel hash's setup-critical pins.
set setup_pin_limit 250
if {[info exists ::env(SETUP_PINS)] && $::env(SETUP_PINS) ne ""} {
  delay_hold_branches $eco_hold_margin $::env(SETUP_PINS) $setup_pin_limit 4 20 $hold_cells 3
  repair_hold_paths 20
} else {
  repair_hold_paths $eco_hold_margin
}
detailed_placement
check_placement -verbose

# the wires of every net at a new, moved or resized cell are taken up and routed again
set touched {}
dict for {name place} [placement_of] {
  if {[dict exists $placed $name] && [dict get $placed $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $stage at $corner, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
route_and_mend $::env(LAYOUT_DIR)/$stage.drc.rpt 2400

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# the result on its own extraction
extract_and_time $::env(LAYOUT_DIR)/$stage.spef
report_scenes $::env(LAYOUT_DIR)/$stage.scenes.rpt

if {$corner eq "SS"} {
  write_setup_pins $::env(LAYOUT_DIR)/$stage.setup_pins $setup_pin_limit
}
write_hold_record $::env(LAYOUT_DIR)/$stage.cells $::env(LAYOUT_DIR)/$::env(FROM_STAGE).cells $before $stage
save_stage $stage
