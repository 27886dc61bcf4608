read_db $::env(DB_FILE)
set block [ord::get_db_block]

# u_channel2 placed 2.16 um east of its slot
set channel [$block findInst u_channel2]
if {$channel eq "NULL"} {
  error "no u_channel2 in $::env(DB_FILE)"
}
lassign [$channel getLocation] x y
$channel setPlacementStatus PLACED
$channel setLocation [expr {$x + round(2.16 * [$block getDbUnitsPerMicron])}] $y
$channel setPlacementStatus FIRM

write_def $::env(LAYOUT_DIR)/wbs_top.def
