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
set corrector_registers {u_read_path.correct_* u_read_path.ecc_* u_read_path.restore_live*}
register_slack "release, corrector" $corrector_registers
report_cell_mix "release"

# Note every cell of the release with its master and place
set original [note_cells $block]

# Take out the fill, and keep a list of it so that finish can put back every
# filler that no new cell covers
write_fill_list $block $stage_dir/release_fill.tcl
remove_fillers

# Rewire the changed registers and remove the release's cells that then
# drive nothing, ahead of the incremental global route, which crashed in
# updateDirtyRoutes on nets destroyed inside it (641 cells swept)
source $::env(ECO_PLAN)
create_patch_nets $block $eco_new_nets
set swept [rewire_registers $block $eco_rewires]
lappend swept {*}[remove_dead_cells $block $eco_dead_cells]
set swept [remove_empty_nets $block $swept]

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

# Create the cells and flops of the patch that scripts/eco_cones.py wrote
set touched [concat $swept [apply_patch $block {} $eco_new_cells $eco_new_flops {} {} \
  [buffered_input_net $block scan_en] clk]]

# Place the new cells beside their cones, and spread the corrector's cones,
# which are copied whole, between their registers, with the release's cells
# locked
set late_nets [lmap {cell pin old new} $eco_rewires {set old}]
place_new_cells $block $original [expr {$clock_cluster_size + 1}] $late_nets 1 $eco_exact_cells

# Keep the release's nets at their loads. Those that feed the copied
# corrector, such as the stored codeword's, drive it from a buffer beside
# the driver.
buffer_new_loads $block $original BUFx4_ASAP7_75t_R $late_nets $eco_exact_cells

# Repair slew and capacitance on the patch's nets, on wires estimated at
# 1.25 times the correlated estimate, with 10% margin, then legalize. At
# twice the estimate, repair_design put 63 repeaters on long wires (run
# eco-slice-18), where the routed patch nets came out at a median 1.26 times
# their bounding box
estimate_patch_parasitics 1.25
set repaired [repair_new_nets $block $original 10 10]

# Put repeaters on the long nets of the copied corrector. Its cones span the
# slice, from the stored codeword's registers at both banks to the corrected
# record's, and on the slew estimate alone its routed nets reached 42 fF and
# its stage missed by 79 ps, against +212 ps estimated (run eco-slice-23)
estimate_patch_parasitics 1.5
set cone_repaired [repair_new_nets $block $original 10 10 $eco_exact_cells 40]
lset repaired 0 [expr {[lindex $repaired 0] + [lindex $cone_repaired 0]}]
lset repaired 1 [expr {[lindex $repaired 1] + [lindex $cone_repaired 1]}]
legalize_new_cells $block $original
check_placement -verbose

# Time the corrector and the slice on the placed patch
estimate_patch_parasitics 1.5
register_slack "placed, corrector" $corrector_registers
report_slack "placed"
report_checks -path_delay max -scenes slow -to [get_pins -quiet {u_read_path.correct_*/D u_read_path.ecc_*/D u_read_path.restore_live*/D}] \
  -format full -fields {slew cap fanout} -digits 1
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  write_db $stage_dir/eco_placed.odb
  puts "eco: placed patch written, ECO_PLACE_ONLY set, no route"
  exit
}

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
