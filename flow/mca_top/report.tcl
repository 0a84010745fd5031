# Top placement report

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage detail_place
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set slices [find_slices]
set report [open $stage_dir/reports/placed.txt w]

proc figure {name value} {
  global report
  puts $report "$name $value"
  puts "report: $name $value"
}

proc box_size {box} {
  return [list [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] \
    [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
}

proc box_um2 {box} {
  lassign [box_size $box] width height
  return [expr {$width * $height}]
}

proc net_hpwl {net} {
  lassign [box_size [$net getTermBBox]] width height
  return [expr {$width + $height}]
}

# Read the cell count of synthesis
set synth [open $stage_dir/reports/synth.txt]
foreach line [split [string trim [read $synth]] \n] {
  lassign $line name value
  if {$name eq "cells"} {
    figure synth_cells $value
  }
}
close $synth

# Report timing with ideal clocks: setup at the slow corner, hold at the fast one
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
figure setup_wns_slow_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
figure setup_tns_slow_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
figure hold_wns_fast_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
figure hold_tns_fast_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]

# Report the utilization of the die: cells, taps and slices over the core
set core [$block getCoreArea]
set cell_um2 0.0
set placed_um2 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set placed_um2 [expr {$placed_um2 + $area}]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cells
  }
}
figure placed_cells $cells
figure cell_area_um2 [format %.1f $cell_um2]
figure die_um [format "%.3fx%.3f" {*}[box_size [$block getDieArea]]]
figure utilization_pct [format %.1f [expr {100.0 * $placed_um2 / [box_um2 $core]}]]

# Report the utilization of the west region: its cells and taps over its rows
set west_end [expr {[[[lindex $slices 0] getBBox] xMin] - [ord::microns_to_dbu $slice_halo_x]}]
set core [$block getCoreArea]
set west_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $west_end} {
    set west_um2 [expr {$west_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set west_width [ord::dbu_to_microns [expr {$west_end - [$core xMin]}]]
set west_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
figure west_region_um [format "%.3fx%.3f" $west_width $west_height]
figure west_utilization_pct [format %.1f [expr {100.0 * $west_um2 / ($west_width * $west_height)}]]

# Follow a register input back through repeaters to the register that
# drives it, collecting the nets on the way
proc source_register {inst pin nets_name} {
  upvar $nets_name nets
  set net [[$inst findITerm $pin] getNet]
  set driver [net_driver $net]
  dict set nets $net 1
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input [lindex [lmap it [[$driver getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
    set net [$input getNet]
    dict set nets $net 1
    set driver [net_driver $net]
  }
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
}

# Report the spine wire length. For each column, the longest straight
# distance from a west broadcast register to the column register that it
# loads, and for the report, from each column's register to the one west of
# it. The broadcast wire sums the half-perimeter of every net on those paths
# once.
set groups [placement_groups $slices]
set broadcast_nets [dict create]
for {set column 0} {$column < 4} {incr column} {
  set broadcast_distance 0.0
  set report_distance 0.0
  foreach inst [dict get $groups $column] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    if {[regexp {\.bc_code} [$inst getName]]} {
      set source [source_register $inst D broadcast_nets]
      if {$source ne "NULL" && [string match {u_broadcast.*} [$source getName]]} {
        set broadcast_distance [expr {max($broadcast_distance, [distance $source $inst])}]
      }
    }
  }
  foreach inst [dict get $groups $column] {
    if {![regexp {\.report} [$inst getName]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    foreach gate [fan_in_gates [list $inst]] {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && [regexp "^u_column_[expr {$column + 1}]\\.report" [[$driver getInst] getName]]} {
          set report_distance [expr {max($report_distance, [distance [$driver getInst] $inst])}]
        }
      }
    }
  }
  figure spine_column_${column}_broadcast_distance_um [format %.1f $broadcast_distance]
  if {$column < 3} {
    figure spine_column_${column}_report_distance_um [format %.1f $report_distance]
  }
}
set wire 0.0
foreach net [dict keys $broadcast_nets] {
  set wire [expr {$wire + [net_hpwl $net]}]
}
figure spine_broadcast_nets [dict size $broadcast_nets]
figure spine_broadcast_wire_um [format %.0f $wire]
close $report

# Report the worst paths
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 1
report_cell_mix "placement"
