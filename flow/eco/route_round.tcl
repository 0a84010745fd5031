# A further routing round of an ECO stage, in a session of its own (see
# route_changed_nets in patch.tcl): ECO_LEVEL names the level, ECO_STAGE the
# stage and ECO_FINISH the script that ends the stage

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. $::env(ECO_LEVEL) settings.tcl]
source [file join [file dirname [info script]] .. $::env(ECO_LEVEL) stages.tcl]
source [file join [file dirname [info script]] patch.tcl]
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)

# The database and the net list that the last round left
source $stage_dir/${stage}_round.tcl
puts "eco: $stage, routing round $eco_round"
read_db $stage_dir/${stage}_round.odb
read_kit_liberty
if {[info procs read_slice_liberty] ne ""} {
  read_slice_liberty
}
read_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# The nets of the earlier rounds keep their new wires; the held nets that the
# router named lose theirs and are routed along their kept global routes
set nets {}
foreach name $eco_round_nets {
  dict set nets $name [find_net $block $name]
}
foreach name $eco_round_named {
  set net [find_net $block $name]
  odb::dbWire_destroy [$net getWire]
  dict set nets $name $net
}
file delete $stage_dir/${stage}_round.tcl
lassign [route_changed_nets $block $nets $stage $route_end_iteration $eco_counts $eco_round] \
  violations nets_routed nets_held
file delete $stage_dir/${stage}_round.odb
source [file join [file dirname [info script]] $::env(ECO_FINISH)]
