# Top floorplan

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the kit, the slice views and the synthesized netlist
read_kit_lefs
read_slice_views
read_kit_liberty
read_slice_liberty
read_verilog $stage_dir/synth.v
link_design mca_top
read_timing_setup
set block [ord::get_db_block]

# Find the eight slices
set slices [find_slices]
set slice_master_db [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master_db getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master_db getHeight]]
puts [format "floorplan: slice outline %.3f x %.3f um" $slice_width $slice_height]

# Split the top's own cells into the spine columns, the port strips and the
# west region
set spine_area 0.0
set groups [placement_groups $slices]
for {set column 0} {$column < 4} {incr column} {
  set cells [dict get $groups $column]
  set area [cell_area $cells]
  set spine_area [expr {$spine_area + $area}]
  puts [format "floorplan: spine column %d holds %d cells, %.1f um2" $column [llength $cells] $area]
}
set strip_cells {}
for {set index 0} {$index < 8} {incr index} {
  lappend strip_cells {*}[dict get $groups credit_$index]
}
set strip_area [cell_area $strip_cells]
puts [format "floorplan: credit registers in the port strips, %d cells, %.1f um2" [llength $strip_cells] $strip_area]
set mix [report_cell_mix "synthesis"]
set west_area [expr {[dict get $mix area] - $spine_area - $strip_area}]

# Stack the rows from the south edge: strip, south row, spine, north row, strip
set strip_height [expr {$strip_rows * $row_height}]
set core_bottom $core_margin
set south_y [expr {$core_bottom + $strip_height}]
set north_y [expr {$south_y + $slice_height + $spine_height}]
set core_height [expr {ceil(($north_y + $slice_height + $strip_height - $core_bottom) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Size the west region for its cells at the planned utilization
set west_width [expr {$west_area / ($west_utilization * $core_height)}]
set column_x [expr {ceil(($core_margin + $west_width + $slice_halo_x) / $slice_grid) * $slice_grid}]
set column_pitch [expr {ceil(($slice_width + $channel_width) / $slice_grid) * $slice_grid}]
set channel [expr {$column_pitch - $slice_width}]
if {$channel > 10.0} {
  error "floorplan: channel of $channel um is wider than 10 um"
}
set east_x [expr {$column_x + 3 * $column_pitch + $slice_width}]
set die_width [expr {ceil(($east_x + $core_margin) / $slice_grid) * $slice_grid}]
puts [format "floorplan: west region %.3f um wide for %.1f um2 of cells" [expr {$column_x - $slice_halo_x - $core_margin}] $west_area]
puts [format "floorplan: channels %.3f um, spine %.3f um, strips %.3f um" $channel $spine_height $strip_height]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the north row in R0 and the south row mirrored, so that every inner
# edge faces the spine. Column c holds slices c and c+4.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_x + $column * $column_pitch}]
  set north [lindex $slices $column]
  set south [lindex $slices [expr {$column + 4}]]
  place_macro -macro_name [$north getName] -orientation R0 -location [list $x $north_y]
  place_macro -macro_name [$south getName] -orientation MX -location [list $x $south_y]
}

# Keep a halo round every slice and lock it
set halo_x [ord::microns_to_dbu $slice_halo_x]
set halo_y [ord::microns_to_dbu $slice_halo_y]
foreach inst $slices {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Cut the rows round the slices. Rows in the channels are narrower than the
# channel and are dropped, so the channels carry only routes and straps.
cut_rows -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y -row_min_width $channel

# Split the tie cells, one per load
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Report the starting utilization
set core_um2 [expr {($die_width - 2 * $core_margin) * $core_height}]
set west_um2 [expr {($column_x - $slice_halo_x - $core_margin) * $core_height}]
puts [format "floorplan: utilization %.1f%% of the core, %.1f%% of the west region" \
  [expr {100.0 * ([dict get $mix area] + [dict get $mix macro_area]) / $core_um2}] \
  [expr {100.0 * $west_area / $west_um2}]]
save_stage floorplan
