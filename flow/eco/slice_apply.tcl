# Slice functional ECO on the routed release database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. mca_slice settings.tcl]
source [file join [file dirname [info script]] .. mca_slice stages.tcl]
source [file join [file dirname [info script]] patch.tcl]
set ::clock_tree_built 1

# Read the release database and time it on its own parasitics
puts "eco: load $::env(ECO_START_DB)"
read_db $::env(ECO_START_DB)
read_kit_liberty
read_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)
budget_scan_enable
set before [report_slack "release"]
report_cell_mix "release"

# Note every cell of the release with its master and place
set original [note_cells $block]

# Take out the fill, and keep a list of it so that finish can put back every
# filler that no new cell covers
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

# Place the new cells beside their cones, with the release's cells locked
set late_nets [lmap {cell pin old new} $eco_rewires {set old}]
place_new_cells $block $original [expr {$clock_cluster_size + 1}] $late_nets

# Keep the release's nets at their loads
buffer_new_loads $block $original BUFx4_ASAP7_75t_R $late_nets

# Repair slew and capacitance on the patch's nets, on wires estimated at
# 1.25 times the correlated estimate, with 10% margin, then legalize. At
# twice the estimate, repair_design put 63 repeaters on long wires (run
# eco-slice-18), where the routed patch nets came out at a median 1.26 times
# their bounding box
estimate_patch_parasitics 1.25
set repaired [repair_new_nets $block $original 10 10]
legalize_new_cells $block $original
check_placement -verbose

# Keep the release's cells as they are in the repair rounds that follow
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Reroute every net whose pins changed
set nets [touched_nets $block $touched]
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_patch.rpt
restore_release_guides $block $release_guides $nets

# Route them, and release nets beside them where the router needs their tracks
set violations [route_changed_nets eco_patch $route_end_iteration]
save_routed_stage eco_patch $violations

# Time the patched slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_patch.spef
budget_scan_enable
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
set misses [electrical_misses]
puts "eco: after routing, on extracted wires: $misses"
report_stage eco_patch [list "nets_rerouted [dict size $nets]" "router_violations $violations" \
  "repair_buffers [lindex $repaired 0]" "repair_resized [lindex $repaired 1]" \
  "slew_misses [dict get $misses slew_misses]" "cap_misses [dict get $misses cap_misses]"]
