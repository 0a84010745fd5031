# Slice floorplan

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the kit and the synthesized netlist
read_kit_lefs
read_kit_liberty
read_verilog $stage_dir/synth.v
link_design mca_slice
read_timing_setup
set block [ord::get_db_block]

# Take the outline frozen at RTL freeze and report the starting utilization
set start [report_cell_mix "synthesis"]
set start_area [expr {[dict get $start area] + [dict get $start macro_area]}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% of the core taken at synthesis" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $start_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the two store banks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "floorplan: expected two store banks, found [llength $macros]"
}
foreach inst $macros {
  switch -glob [$inst getName] {
    *bank_low* {set west_macro $inst}
    *bank_high* {set east_macro $inst}
  }
}
if {![info exists west_macro] || ![info exists east_macro]} {
  error "floorplan: store banks not found by name"
}

# Place the banks at the ends of the core, centered in height, with the pin
# edge (the left edge of the master) facing the middle. The west bank is mirrored.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set macro_width [ord::dbu_to_microns [[$west_macro getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$west_macro getMaster] getHeight]]
set macro_y [expr {$core_bottom + ($core_height - $macro_height) / 2.0}]
place_macro -macro_name [$west_macro getName] -orientation MY \
  -location [list $core_left $macro_y]
place_macro -macro_name [$east_macro getName] -orientation R0 \
  -location [list [expr {$core_right - $macro_width}] $macro_y]

# Keep cells out of a halo round each bank, sized for the pin side. The halo
# is the same on both sides in x, because odb keeps it in the master's frame
# and the mirrored bank would swap the sides. The outer side lies beyond the core.
set pin_side [ord::microns_to_dbu $macro_halo_pin_side]
set other [ord::microns_to_dbu $macro_halo_other]
foreach inst $macros {
  odb::dbBox_create $inst $pin_side $other $pin_side $other
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
cut_rows -halo_width_x $macro_halo_pin_side -halo_width_y $macro_halo_other

# Block the halos for placement as well, because the global placer reads
# blockages but not halos
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $pin_side)}] [expr {[$box yMin] - $other}] \
    [expr {min([$core xMax], [$box xMax] + $pin_side)}] [expr {[$box yMax] + $other}]
}

# Spread pins evenly along one edge between two fractions of its length,
# snapped to the tracks of the pin layer
proc place_edge_pins {edge names from to} {
  global pin_layer_vertical pin_layer_horizontal
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set low [$die xMin]
    set high [$die xMax]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set size {0.024 0.240}
  } else {
    set layer $pin_layer_horizontal
    set low [$die yMin]
    set high [$die yMax]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    set size {0.240 0.024}
  }
  set count [llength $names]
  set start [expr {$low + $from * ($high - $low)}]
  set step [expr {($to - $from) * ($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    set target [expr {$start + ($index + 0.5) * $step}]
    set position [lindex $tracks [lsearch -bisect -integer $tracks [expr {round($target)}]]]
    set position [ord::dbu_to_microns $position]
    switch $edge {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge from $from to $to"
}

# List the ports of a bus between two bit numbers, or a single-bit port
proc bus_bits {bus {low 0} {high 1000000}} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && $base eq $bus
        && $bit >= $low && $bit <= $high} {
      lappend bits [list $bit $name]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $bus\[$low:$high\]"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Place the outer edge: each egress port with its credit return and its scan
# chain, in port order from west to east, and the MAC clock chain at the middle
set ports [llength [bus_bits egr_valid]]
set record_bits [expr {[llength [bus_bits egr_data]] / $ports}]
set credit_bits [expr {[llength [bus_bits crd_data]] / $ports}]
for {set port 0} {$port < $ports} {incr port} {
  set names [bus_bits scan_in $port $port]
  lappend names {*}[bus_bits egr_valid $port $port] {*}[bus_bits egr_ready $port $port]
  lappend names {*}[bus_bits egr_data [expr {$record_bits * $port}] [expr {$record_bits * ($port + 1) - 1}]]
  lappend names {*}[bus_bits crd_valid $port $port]
  lappend names {*}[bus_bits crd_data [expr {$credit_bits * $port}] [expr {$credit_bits * ($port + 1) - 1}]]
  lappend names {*}[bus_bits scan_out $port $port]
  set from [expr {0.02 + 0.24 * $port + ($port >= 2 ? 0.02 : 0.0)}]
  place_edge_pins north $names $from [expr {$from + 0.22}]
}
place_edge_pins north [concat [bus_bits scan_in 4 4] [bus_bits scan_out 4 4]] 0.485 0.515

# Place the inner edge: the low half of the codeword and the broadcast control
# to the west, clocks, resets and scan enable at the middle, the report to the east
set code_bits [llength [bus_bits bc_code]]
set names [bus_bits bc_code 0 [expr {$code_bits / 2 - 1}]]
foreach bus {bc_valid bc_slot bc_pending bc_port_en seg_sel} {
  lappend names {*}[bus_bits $bus]
}
place_edge_pins south $names 0.03 0.46
place_edge_pins south {clk rst_n scan_en mac_rst_n mac_clk} 0.48 0.52
set names {}
foreach bus {seg_done ecc_corrected ecc_uncorrectable} {
  lappend names {*}[bus_bits $bus]
}
lappend names {*}[bus_bits bc_code [expr {$code_bits / 2}] [expr {$code_bits - 1}]]
place_edge_pins south $names 0.54 0.97

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place in the plan"
  }
}

# Split the tie cells, one per load
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Report the starting utilization
set core_um2 [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.1f%% (cells and macros over the core)" \
  [expr {100.0 * $start_area / $core_um2}]]
save_stage floorplan
