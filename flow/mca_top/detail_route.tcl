# Top detailed route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set ::clock_tree_built 1
load_top_stage global_route
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# Route on the global route's guides
detailed_route \
  -output_drc $stage_dir/reports/route_drc.rpt \
  -output_maze $stage_dir/reports/route_maze.log \
  -droute_end_iter $route_end_iteration \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "detail_route: $violations violations remain"
}
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}

# Save before extraction, which drops the router's patches
save_stage detail_route

# Time the routed top on extracted parasitics
extract_routed_parasitics
budget_scan_enable
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_stage detail_route [list "router_violations $violations"]
