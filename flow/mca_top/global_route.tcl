# Top global route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set ::clock_tree_built 1
load_top_stage post_cts
correlate_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set slice_height [ord::dbu_to_microns [[[lindex [find_slices] 0] getMaster] getHeight]]
set displacement [list 30 [expr {int(ceil($slice_height / 2 + 3))}]]

# Reserve part of each layer's tracks
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion by layer. The router fails on any overflow
# that its extra iterations leave.
pin_access
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
budget_scan_enable
free_hold_buffers
report_slack "global route"

# Repair on the routed parasitics, then legalize inside the fences and route
# what moved
set_max_fanout $repair_max_fanout [current_design]

# Repair slew and capacitance. On routed nets repair_design legalizes its new
# buffers at once, and the legalizer keeps every cell outside a group out of
# that group's region, so a buffer that it puts deep in the west region can
# find no site within reach (DPL-0036). Such buffers join the fence that they
# stand in, and the repair goes on from there.
for {set attempt 1} {[catch {repair_design} message]} {incr attempt} {
  if {$attempt == 3 || ![string match *DPL-0036* $message]} {
    error $message
  }
  puts "global_route: repair_design stopped in legalization ($message), pass $attempt"
  adopt_into_fences
  detailed_placement -max_displacement $displacement
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
adopt_into_fences
if {[catch {detailed_placement -max_displacement $displacement} message]} {
  puts "global_route: legalization within $displacement um failed, again within 150 60 um: $message"
  detailed_placement -max_displacement {150 60}
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "global route repair"
check_placement -verbose

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_stage global_route [list "overflow 0"]
save_stage global_route
