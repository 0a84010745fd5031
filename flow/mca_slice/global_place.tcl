# Slice global placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage pdn
check_design
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffer every port, so that no pin drives or loads the logic directly
buffer_ports

# Place for wire length, congestion and timing
global_placement -density $place_density -pad_left 1 -pad_right 1 \
  -routability_driven -timing_driven

estimate_parasitics -placement
report_slack "global placement"
save_stage global_place
