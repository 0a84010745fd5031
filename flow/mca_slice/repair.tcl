# Slice timing repair after placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage scan
check_design
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Bound the fanout in the flow alone, so that repair_design builds trees for
# scan_en and the other wide nets instead of chains of buffers across the core
set_max_fanout 32 [current_design]

# Repair slew, capacitance and fanout, then setup at the slow corner. The
# 20 ps margin is kept for the clock tree's skew.
report_slack "before repair"
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
report_slack "after repair"

save_stage repair
