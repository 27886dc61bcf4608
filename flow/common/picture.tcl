set macro_lefs {}
source flow/common/lef.tcl
read_def $::env(DEF_FILE)
save_image -resolution 0.1 $::env(IMAGE_FILE)
