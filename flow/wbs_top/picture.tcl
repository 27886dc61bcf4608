source flow/wbs_top/setup.tcl
source flow/common/lef.tcl
read_def $::env(DEF_FILE)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
