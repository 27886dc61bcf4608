source flow/wbs_channel/setup.tcl
source flow/common/lef.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

# ch_valid drawn again at the same x on the north edge
set port [$block findBTerm ch_valid]
if {$port eq "NULL"} {
  error "no port ch_valid in $::env(DEF_FILE)"
}
set shapes {}
foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box xMax] [$box dy]]
  }
  odb::dbBPin_destroy $pin
}
foreach shape $shapes {
  lassign $shape layer x0 x1 height
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
  $pin setPlacementStatus FIRM
}

write_def $::env(LAYOUT_DIR)/wbs_channel.def
