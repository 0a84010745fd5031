# Top functional ECO on the routed release database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. mca_top settings.tcl]
source [file join [file dirname [info script]] .. mca_top stages.tcl]
source [file join [file dirname [info script]] patch.tcl]
set ::clock_tree_built 1

# Read the release database on the ECO slice's views
puts "eco: load $::env(ECO_START_DB)"
read_db $::env(ECO_START_DB)
read_kit_liberty
read_slice_liberty
read_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)
budget_scan_enable
set before [report_slack "release"]

# Note every cell of the release, and keep a list of the fill
set original [note_cells $block]
write_fill_list $block $stage_dir/release_fill.tcl
remove_fillers

# Give the patch's nets the tracks that the release's global route leaves.
# With the release's adjustments, its routes took up the grid's capacity,
# and new nets went round it: in run eco-slice-16 five nets with slew misses
# routed 1.7 to 5.3 times their bounding box (a net of three pins had 387 um
# of wire for a box of 73 um, and 266 pieces of global route)
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer 0.0
}
# Keep the release's global routes: the incremental global route changes
# some of them (restore_release_guides in patch.tcl)
set release_guides [keep_release_guides $block]
global_route -start_incremental

# Apply the patch that scripts/eco_cones.py wrote
source $::env(ECO_PLAN)
set touched [apply_patch $block $eco_new_nets $eco_new_cells $eco_new_flops $eco_rewires $eco_dead_cells \
  [buffered_input_net $block scan_en] clk]
set late_nets [lmap {cell pin old new} $eco_rewires {set old}]
# The copied gates stay between their inputs, since at the ID register, where
# the slice's rule put them, eight ingress data registers' outputs (SDFHx1)
# ran across the top to them and missed the slew limit by up to 0.11 ns
# (the top's ECO on eco-slice-16's views)
place_new_cells $block $original [expr {$clock_cluster_size + 1}] $late_nets 0

# Keep the release's nets at their loads, then legalize
buffer_new_loads $block $original BUFx4_ASAP7_75t_R $late_nets

# No repair_design ahead of routing: with the copied gates between their
# inputs, the top's patch routed with no slew or capacitance miss on the
# extracted wires, where repair_design on the estimate (1.25 times, 10%
# margin) had added 29 buffers, 71 cells against the goal of 50 (trials on
# eco-slice-16's views)

legalize_new_cells $block $original
check_placement -verbose

# Reroute every net whose pins changed
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set nets [touched_nets $block $touched]
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_patch.rpt
restore_release_guides $block $release_guides $nets

# Route them, and release nets beside them where the router needs their tracks
set violations [route_changed_nets eco_patch $route_end_iteration]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
save_routed_stage eco_patch $violations

# Time the patched top on fresh parasitics
extract_routed_parasitics $stage_dir/eco_patch.spef
budget_scan_enable
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
set misses [electrical_misses]
puts "eco: after routing, on extracted wires: $misses"
report_stage eco_patch [list "nets_rerouted [dict size $nets]" "router_violations $violations" \
  "slew_misses [dict get $misses slew_misses]" "cap_misses [dict get $misses cap_misses]"]
