# Top pin placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {[ord::dbu_to_microns [$die yCenter]]}]
set slices [find_slices]

# Place a port on a die edge, centered at a position along the edge
proc place_on_edge {name edge layer position} {
  global die_top
  set layer_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    north {
      set location [list $position $die_top]
      set size [list $layer_width 0.24]
    }
    south {
      set location [list $position 0]
      set size [list $layer_width 0.24]
    }
    west {
      set location [list 0 $position]
      set size [list 0.24 $layer_width]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Snap a coordinate to the nearest track of a layer
proc track_near {layer position direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [ord::microns_to_dbu $position]
  set index [lsearch -bisect -integer $tracks $target]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return [ord::dbu_to_microns $best]
}

# Place a port on the die edge beyond an outer-edge slice pin, on the pin's
# layer and at its x, so that the port route runs straight across the strip.
# A pin on another edge is left alone.
proc place_beyond {name iterm} {
  global die_middle
  set inst [$iterm getInst]
  set shape [lindex [[$iterm getMTerm] getMPins] 0]
  set box [lindex [$shape getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set pin_box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set inst_box [$inst getBBox]
  set north_row [expr {[ord::dbu_to_microns [$inst_box yMin]] > $die_middle}]
  set outer_y [ord::dbu_to_microns [expr {$north_row ? [$inst_box yMax] : [$inst_box yMin]}]]
  if {abs($pin_y - $outer_y) > 1.0} {
    return 0
  }
  place_on_edge $name [expr {$north_row ? "north" : "south"}] $layer $pin_x
  return 1
}

# Align each egress and slice scan port with the one slice pin that shares
# its net
set aligned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      lappend slice_pins $iterm
    }
  }
  if {[llength $slice_pins] == 1} {
    incr aligned [place_beyond [$bterm getName] [lindex $slice_pins 0]]
  }
}

# Align each credit port with the slice pin that its credit register feeds.
# Bit b of crd_valid feeds bit b mod 4 of slice b / 4, and bit b of crd_data
# feeds bit b mod 28 of slice b / 28.
foreach bterm [$block getBTerms] {
  if {[regexp {^crd_valid\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set slice [lindex $slices [expr {$bit / 4}]]
    set pin "crd_valid\[[expr {$bit % 4}]\]"
  } elseif {[regexp {^crd_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set slice [lindex $slices [expr {$bit / 28}]]
    set pin "crd_data\[[expr {$bit % 28}]\]"
  } else {
    continue
  }
  incr aligned [place_beyond [$bterm getName] [$slice findITerm $pin]]
}
puts "pins: $aligned ports aligned with their slice pins"

# Spread the descriptor and free-slot ports over the west edge in port order,
# descriptor first from the north end
set west_names [list desc_valid desc_ready]
for {set bit 159} {$bit >= 0} {incr bit -1} {
  lappend west_names "desc_data\[$bit\]"
}
lappend west_names free_valid free_ready
for {set bit 47} {$bit >= 0} {incr bit -1} {
  lappend west_names "free_data\[$bit\]"
}
set core [$block getCoreArea]
set low [expr {[ord::dbu_to_microns [$core yMin]] + 2.0}]
set high [expr {[ord::dbu_to_microns [$core yMax]] - 2.0}]
set step [expr {($high - $low) / [llength $west_names]}]
set index 0
foreach name $west_names {
  set position [track_near $pin_layer_horizontal [expr {$high - ($index + 0.5) * $step}] y]
  place_on_edge $name west $pin_layer_horizontal $position
  incr index
}
puts "pins: [llength $west_names] ports on the west edge, [format %.2f $step] um apart"

# Place the clocks, resets and scan enable on the north edge over the channel
# between slices 1 and 2, where the clock trunk runs down to the spine. They
# stay between the channel's two M5 supply straps.
set channel_west [expr {[ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMax]] + $slice_halo_x + 0.6}]
set channel_east [expr {[ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMin]] - $slice_halo_x - 0.6}]
set clock_names {rst_n clk scan_en mac_clk mac_rst_n}
set step [expr {($channel_east - $channel_west) / [llength $clock_names]}]
set index 0
foreach name $clock_names {
  set position [track_near $pin_layer_vertical [expr {$channel_west + ($index + 0.5) * $step}] x]
  place_on_edge $name north $pin_layer_vertical $position
  incr index
}

# Place the scan ports of the top's own chains on the north edge over the
# west region
set west_end [ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMin]]
set own_scan {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend own_scan [$bterm getName]
  }
}
set own_scan [lsort -dictionary $own_scan]
set step [expr {($west_end - 2.0) / max([llength $own_scan], 1)}]
set index 0
foreach name $own_scan {
  set position [track_near $pin_layer_vertical [expr {1.0 + ($index + 0.5) * $step}] x]
  place_on_edge $name north $pin_layer_vertical $position
  incr index
}
puts "pins: [llength $own_scan] scan ports of the top's own chains"

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place in the plan"
  }
}
save_stage pins
