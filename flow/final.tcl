set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]

read_db $build/7_route.odb
global_connect
write_db $build/8_final.odb
write_def $build/8_final.def

# PICTURE
source flow/picture.tcl
draw_layout $build/8_final.odb $build/8_final.png $build/8_final_picture.tcl
