read_db $::env(DB_FILE)
set block [ord::get_db_block]

# a buffer in front of the first scan flop's D pin, named as the hold repair names its own
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop in $::env(DB_FILE)"
}
set sink [$flop findITerm D]
set net [$sink getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold99999]
set delayed [odb::dbNet_create $block net_hold99999]
$sink disconnect
$sink connect $delayed
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $delayed

write_def $::env(LAYOUT_DIR)/wbs_channel.def
