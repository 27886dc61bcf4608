set source [open $::env(SPEF_FILE)]
set copy [open $::env(LAYOUT_DIR)/wbs_top.spef w]

# the scan enable tree's nets left out, as an extraction that skipped them would leave it
set dropped {}
set sections 0
set skip 0
while {[gets $source line] >= 0} {
  if {[string index $line 0] eq "*"} {
    if {[regexp {^(\*[0-9]+) scan_enable_\S+_out$} $line -> index]} {
      dict set dropped $index 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skip [dict exists $dropped $index]
      incr sections $skip
    }
  }
  if {!$skip} {
    puts $copy $line
  } elseif {$line eq "*END"} {
    set skip 0
  }
}
close $source
close $copy
if {$sections == 0} {
  error "no scan enable net in $::env(SPEF_FILE)"
}
puts "$sections scan enable nets left out"
