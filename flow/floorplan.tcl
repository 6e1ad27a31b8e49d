set platform $::env(FLOW_HOME)/platforms/asap7

# ROWS AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
