# The congestion map exists only in a GUI session, so the global route is repeated
# here off screen with the settings of the route stage and its map written out.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]

read_db $build/6_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion
gui::dump_heatmap Routing $build/6_grt_congestion.csv
exit
