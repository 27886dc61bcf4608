read_db $::env(DB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# every second cell that repair may size, on its SLVT flavour
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 2 == 0 && [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    set slvt [$db findMaster ${stem}SL]
    if {$slvt eq "NULL"} {
      error "no SLVT flavour of $name"
    }
    $inst swapMaster $slvt
  }
}

write_def $::env(LAYOUT_DIR)/wbs_channel.def
