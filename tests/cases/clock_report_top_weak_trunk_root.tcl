read_db $::env(DB_FILE)
set block [ord::get_db_block]

# the first trunk repeater after the cache_clk mux, on a weak cell
set root [$block findInst cache_clk_trunk0]
if {$root eq "NULL"} {
  error "no cache_clk_trunk0 in $::env(DB_FILE)"
}
# The flow marks the trunk dont_touch, which refuses a swap, so the mark is lifted on the copy.
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

write_verilog $::env(LAYOUT_DIR)/wbs_top.v
write_def $::env(LAYOUT_DIR)/wbs_top.def
