# DFFHQNxN and DFFLQNxN have scan twins of the same drive and threshold
proc scan_twin {name} {
  if {[regsub {^DFF([HL])QN(x[123])_} $name {SDF\1\2_} twin]} {
    return $twin
  }
  return ""
}

# Each plain flop is rebuilt as its twin under the same name, so that the
# equivalence checker and the sign-off's register comparison still pair it.
# Both cells store the complement and drive QN, so D and QN keep their nets.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block scan_hold_$swapped]
    }
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable

    # until the chains are stitched after placement, each flop shifts in its own output
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}
