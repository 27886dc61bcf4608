read_db $::env(DB_FILE)
set block [ord::get_db_block]

# 6,000 delay cells outside the hold record, about 612 um2
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $master delay$index
}

write_def $::env(LAYOUT_DIR)/wbs_channel.def
