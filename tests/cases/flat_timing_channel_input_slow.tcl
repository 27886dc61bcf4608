set source [open $::env(SPEF_FILE)]
set copy [open $::env(LAYOUT_DIR)/wbs_top.spef w]

# the wire from ch0_credit to its first cell with ten thousand times its
# resistance, as an open via would leave it
set port_net ""
set changed 0
set in_net 0
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*D_NET (\S+) } $line -> index]} {
    set in_net 0
    set section ""
  } elseif {$line eq "*CONN" || $line eq "*CAP" || $line eq "*RES"} {
    set section $line
  } elseif {$section eq "*CONN" && [regexp {^\*P ch0_credit I} $line]} {
    set in_net 1
  } elseif {$in_net && $section eq "*RES" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> number from to ohms]} {
    set line "$number $from $to [expr {$ohms * 10000.0}]"
    incr changed
  }
  puts $copy $line
}
close $source
close $copy
if {$changed == 0} {
  error "no resistance of ch0_credit in $::env(SPEF_FILE)"
}
puts "$changed resistances of ch0_credit raised"
