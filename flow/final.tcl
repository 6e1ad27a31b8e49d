set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$build/7_eco.odb"}]

read_db $input
global_connect
write_db $build/8_final.odb
write_def $build/8_final.def

# PICTURE
source flow/picture.tcl
draw_layout $build/8_final.odb $build/8_final.png $build/8_final_picture.tcl
draw_layout $build/8_final.odb $build/8_final_small.png $build/8_final_picture.tcl 320
