source flow/wbs_top/setup.tcl
source flow/common/stage.tcl

load_stage $::env(FROM_STAGE)
file copy -force $::env(LAYOUT_DIR)/$::env(FROM_STAGE).cells $::env(LAYOUT_DIR)/final.cells
write_verilog $::env(LAYOUT_DIR)/final.v
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
