source flow/wbs_top/setup.tcl
source flow/common/lef.tcl
read_def $::env(DEF_FILE)

# The viewer leaves out cells under about a pixel, so the strip is drawn at
# 0.15 um a pixel and reduced afterwards.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
