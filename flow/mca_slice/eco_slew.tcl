# Slice slew ECO on the routed database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] slew_split.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
set ::clock_tree_built 1
load_stage eco_2
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $stage_dir/eco_2.spef
budget_scan_enable
report_slack "before"

# Collect the nets whose loads see too slow an edge on the extracted wires
set nets [slow_nets]
puts "eco_slew: [llength $nets] nets with slew misses: $nets"
if {[llength $nets] == 0} {
  report_stage eco_slew [list "eco_cells 0"]
  save_stage eco_slew
  file copy -force $stage_dir/eco_2.spef $stage_dir/eco_slew.spef
  exit
}

# Record the edits for the incremental global route
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Split each slow net
lassign [split_slow_nets $nets] changed touched
global_connect

# Legalize the new buffers around the other cells
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the split nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_slew.rpt
route_eco_nets $stage_dir/reports/route_drc_eco_slew.rpt $route_end_iteration
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco_slew: $violations violations remain"
}
if {![design_is_routed]} {
  error "eco_slew: unrouted nets remain"
}
save_stage eco_slew

# Time the patched slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_slew.spef
budget_scan_enable
set left [slow_nets]
puts "eco_slew: [llength $left] nets with slew misses after the split"
report_stage eco_slew [list "eco_cells [llength $changed]" "slew_nets_left [llength $left]" \
  "router_violations $violations"]
