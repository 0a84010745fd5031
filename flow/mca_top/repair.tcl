# Top timing repair after placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Bound the fanout in the flow alone, so that repair_design builds a tree for
# scan enable, which now reaches every scan flop
set_max_fanout $repair_max_fanout [current_design]

# Repair slew, capacitance and fanout, then setup at the slow corner with a
# margin for legalization
report_worst_slack -max -digits 1
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage repair
