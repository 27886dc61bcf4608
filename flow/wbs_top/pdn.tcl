source flow/wbs_top/setup.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl

load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: M1 and M2 rails, M5 and M6 straps as in the partition, then M7 to M9 over the whole strip
# Joined straight from M1 to M5, the grid's V1 arrays ended their M2 2 nm
# past the outer cuts, and V1s inside scan flops beside them stood 27.2 nm
# away corner to corner, under the 30 nm that the DRC deck's V1.S.3 rule asks
# between V1s without a 5 nm M2 end cap. The M2 rail gives every grid V1 a
# full end cap, as in the partition.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 straps are where the buffer macros' M5 straps meet the grid, and a
# 28 um macro met two VDD straps or three, as the rows fell. With two, the
# upper macros dropped 3.66% (run r21). The straps therefore start 1 um
# above the lowest macro, so that each macro row crosses three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_macro} {
    lappend macro_y [lindex [$inst getLocation] 1]
  }
}
if {[llength $macro_y] == 0} {
  error "pdn: no $buffer_macro placed"
}
set m6_pitch 10.8
set core_y [[$block getCoreArea] yMin]
set m6_offset [expr {fmod(([tcl::mathfunc::min {*}$macro_y] - $core_y) / double($dbu) + 1.0, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# At a pitch of 21.6 um the drop reached 3.6% in the buffer regions, mostly
# along the M7 and M8 straps between their crossings, so M8 and M9 stand at
# the pitch of M6 and M7.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -cells $partition -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# buffer macros: M5 straps across their M4 supply pins
# Every macro was the worst node of the drop on the 6 to 1 strip, and M5
# straps at half the pitch brought it from 18.3 to 16.5 mV (run r22).
# The grid's halo is half that of the rows, so the core straps still reach the rails beside each macro.
define_pdn_grid -macro -cells $buffer_macro -name buffers -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.46
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
