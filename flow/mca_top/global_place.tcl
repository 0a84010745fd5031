# Top global placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage pdn
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set slices [find_slices]

# Read the outline back from the floorplan
set core [$block getCoreArea]
set north_box [[lindex $slices 0] getBBox]
set south_box [[lindex $slices 4] getBBox]
set west_end [expr {[$north_box xMin] - [ord::microns_to_dbu $slice_halo_x]}]
set spine_bottom [expr {[$south_box yMax] + [ord::microns_to_dbu $slice_halo_y]}]
set spine_top [expr {[$north_box yMin] - [ord::microns_to_dbu $slice_halo_y]}]

# Split the cells before port buffers and repair add their own
set groups [placement_groups $slices]

# Buffer every port except the clocks, so that no pin drives or loads the
# logic or a slice directly. The buffers of the egress and credit ports
# settle in the strips between their pins. The egress outputs keep theirs
# too, although each slice has buffered them already, because sign-off asks
# for a buffer at every port that switches (run top-route-7 failed that rule
# on the 3,872 egress outputs without one).
buffer_ports

proc make_fence {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "global_place: fence $name holds [llength $members] cells"
}

# Fence each spine column to the spine between its two slices. The legalizer
# keeps every other cell out of a fence, so the rows next to the slices stay
# open for the repeaters of the long spine wires.
set open_rows [expr {round($spine_rows_open * $row_height * [ord::microns_to_dbu 1])}]
for {set column 0} {$column < 4} {incr column} {
  set slice_box [[lindex $slices $column] getBBox]
  make_fence spine_$column \
    [list [list [$slice_box xMin] [expr {$spine_bottom + $open_rows}] [$slice_box xMax] [expr {$spine_top - $open_rows}]]] \
    [dict get $groups $column]
}

# Fence the rest of the top's logic, the broadcast stage with the buffers
# of the descriptor and free-slot ports among it, to the whole west region.
# The broadcast stage had a fence of its own at the mouth of the spine, with
# the rest above and below it. The global placer does not see fences, and it
# put 2,635 of the other 5,147 west cells inside that one; the legalizer then
# packed them into the rows just above and below it, at 80 to 100% of the
# row area, and 98% of the violations of the first detailed route stood there
# (run top-droute-2). Timing-driven placement keeps the broadcast stage near
# the spine without a fence.
set grouped [dict create]
dict for {owner cells} $groups {
  if {$owner eq "broadcast"} {
    continue
  }
  foreach inst $cells {
    dict set grouped $inst 1
  }
}
set west_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $grouped $inst]} {
    continue
  }
  if {[is_repeater $inst]} {
    set ports {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
      }
    }
    if {[llength $ports] && ![regexp {^(desc|free)_} [lindex $ports 0]]} {
      continue
    }
  }
  lappend west_cells $inst
}
make_fence west [list [list [$core xMin] [$core yMin] $west_end [$core yMax]]] $west_cells

# Place for wire length and timing. The credit registers of each slice
# stay out of the west fence and have no fence of their own, because a fence
# over a strip would keep the egress port buffers and repair's buffers out
# of it. Their ports and their slice pins both lie at the strip, so the
# placer puts them there.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# Count the credit registers that stand in the port strips beyond their slice
set in_strip 0
set credit_registers 0
dict for {owner cells} $groups {
  if {![regexp {^credit_([0-7])$} $owner -> index]} {
    continue
  }
  set slice_box [[lindex $slices $index] getBBox]
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr credit_registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set beyond [expr {$index < 4 ? $y > [$slice_box yMax] : $y < [$slice_box yMin]}]
    if {$beyond && $x >= [$slice_box xMin] && $x <= [$slice_box xMax]} {
      incr in_strip
    }
  }
}
puts "global_place: $in_strip of $credit_registers credit registers in the port strip beyond their slice"

# Count the fenced cells that the placer left outside their fence, which the
# legalizer moves to the fence's nearest rows
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set outside 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach fence [$region getBoundaries] {
      if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  puts "global_place: fence [$group getName]: [llength [$group getInsts]] cells, $outside placed outside it"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage global_place
