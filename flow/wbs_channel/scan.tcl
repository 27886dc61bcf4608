source flow/wbs_channel/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/scan_chains.tcl

load_stage global_place
source flow/common/kit.tcl
read_constraints $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)

# chains by location
set chains [stitch_scan_chains scan_in scan_out $scan_chains $scan_trees $lockup_cell $first_stage_pattern]
write_scan_chains $::env(LAYOUT_DIR)/scan_chains.txt $chains scan_in scan_out
foreach {chain record} $chains {
  puts "scan: chain $chain, [llength [lsearch -all -not $record latch:*]] flops, [llength [lsearch -all $record latch:*]] latches"
}

# scan enable tree
# Placement buffered scan_en into a deep tree of buffers and inverter pairs.
# It is taken down and built again by location, with even levels.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list $enable_net]
set tree_cells {}
set enable_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      lappend pending [[$inst findITerm Y] getNet]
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

detailed_placement
check_placement -verbose
check_endpoints

write_verilog $::env(LAYOUT_DIR)/scan.v
save_stage scan
