# Top clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
load_top_stage detail_place
correlate_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on the layer that carries the trunks, since the
# platform's default clock resistance is that of the lower layers
set_wire_rc -clock -layer $clock_wire_layer

# Read the outline back from the floorplan
set slices [find_slices]
set core [$block getCoreArea]
set north_box [[lindex $slices 0] getBBox]
set south_box [[lindex $slices 4] getBBox]
set west_end [expr {[$north_box xMin] - [ord::microns_to_dbu $slice_halo_x]}]
set spine_y [ord::dbu_to_microns [expr {([$south_box yMax] + [$north_box yMin]) / 2}]]
set strip_y [ord::dbu_to_microns [expr {([$north_box yMax] + [$core yMax]) / 2}]]
set channel_x [ord::dbu_to_microns [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]]
set west_x [ord::dbu_to_microns [expr {([$core xMin] + $west_end) / 2}]]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Create a placed buffer between two nets
proc add_clock_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Build a trunk for each clock from its pin down the channel between slices
# 1 and 2 to the middle of the spine. It splits east and west there, and
# again at every column, so that every slice pin and every column's
# registers sit behind the same number of stages. Each column's leaves stand
# in the spine between its two slices' clock pins: one feeds the two pins and
# one taps the column's registers. The west region's registers tap the west
# branch. The slices hang on the trunk alone, since the tree builder would
# put them on a macro tree, clustered over hundreds of um without repeaters.
set taps {}
foreach clock {clk mac_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set column_x {}
  for {set column 0} {$column < 4} {incr column} {
    set box [[[lindex $slices $column] findITerm $clock] getBBox]
    lappend column_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }

  # Take the registers and clock gates off the pin, and tap them by region
  set sinks {}
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    $pin disconnect
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $west_end} {
      set region west
    } else {
      set region 0
      for {set column 1} {$column < 4} {incr column} {
        if {abs([ord::dbu_to_microns $x] - [lindex $column_x $column])
            < abs([ord::dbu_to_microns $x] - [lindex $column_x $region])} {
          set region $column
        }
      }
    }
    dict lappend sinks $region $pin
  }

  set root [clock_net ${clock}_trunk_root]
  add_clock_buffer $clock_trunk_buffer ${clock}_trunk_root_buffer $port_net $root $channel_x $strip_y
  set spine [clock_net ${clock}_trunk_spine]
  add_clock_buffer $clock_trunk_buffer ${clock}_trunk_spine_buffer $root $spine $channel_x $spine_y
  foreach side {west east} columns {{0 1} {2 3}} {
    set branch [clock_net ${clock}_trunk_$side]
    set x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2}]
    add_clock_buffer $clock_trunk_buffer ${clock}_trunk_${side}_buffer $spine $branch $x $spine_y
    foreach column $columns {
      set leaf [clock_net ${clock}_trunk_column_$column]
      add_clock_buffer $clock_trunk_buffer ${clock}_trunk_column_${column}_buffer $branch $leaf \
        [lindex $column_x $column] $spine_y
      foreach index [list $column [expr {$column + 4}]] {
        [[lindex $slices $index] findITerm $clock] connect $leaf
      }
      if {[dict exists $sinks $column]} {
        set tap [clock_net ${clock}_tap_column_$column]
        add_clock_buffer $clock_tap_buffer ${clock}_tap_column_${column}_buffer $branch $tap \
          [lindex $column_x $column] $spine_y
        foreach pin [dict get $sinks $column] {
          $pin connect $tap
        }
        lappend taps $tap
      }
    }
    if {$side eq "west" && [dict exists $sinks west]} {
      set tap [clock_net ${clock}_tap_west]
      add_clock_buffer $clock_tap_buffer ${clock}_tap_west_buffer $branch $tap $west_x $spine_y
      foreach pin [dict get $sinks west] {
        $pin connect $tap
      }
      lappend taps $tap
    }
  }
  puts "cts: $clock trunk from x [format %.1f $channel_x] um, columns at [lmap x $column_x {format %.1f $x}],\
    taps [lmap {region pins} $sinks {list $region [llength $pins]}]"
}

# Grow a tree below each tap and each clock gate, and leave the trunk alone
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets [join [concat [lmap net $taps {$net getName}] $gated]] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize inside the fences, which take the clock buffers that stand in them
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
set displacement [list 30 [expr {int(ceil($slice_height / 2 + 3))}]]
proc legalize {} {
  global displacement
  estimate_parasitics -placement
  adopt_into_fences
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
}
legalize
dict for {clock corners} [clock_tree_figures] {
  puts "cts: $clock as built, slow corner: [dict get $corners slow]"
}

# Collect the clock pins of the registers below a load pin, each with the
# clock gate that it hangs behind, or free
proc classified_sinks {pin {gate free}} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
    return [list [list [$inst getName]/[[$pin getMTerm] getName] $gate]]
  }
  if {[string match ICG* $master]} {
    set gate [$inst getName]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend sinks {*}[classified_sinks $load $gate]
        }
      }
    }
  }
  return $sinks
}

# Split the registers below a net into groups that share a clock gate, or
# share none, and find for each group the load pins at the top of the
# branches that hold that group alone. A delay stage in front of those pins
# moves that group and no other.
proc sink_groups {net {groups {}}} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set sinks [classified_sinks $pin]
    set gates [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
    if {[llength $gates] == 1} {
      dict update groups [lindex $gates 0] group {
        dict lappend group pins $pin
        dict lappend group sinks {*}[lmap sink $sinks {lindex $sink 0}]
      }
    } elseif {[llength $gates] > 1} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set groups [sink_groups [$output getNet] $groups]
        }
      }
    }
  }
  return $groups
}

# Put one more delay buffer in front of each load pin, beside the pin
proc delay_pins {pins} {
  global clock_delay_buffer delay_count
  set block [ord::get_db_block]
  foreach pin $pins {
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      set middle [ord::dbu_to_microns [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]]
      set y [expr {$y + ($y > $middle ? 1.0 : -1.0)}]
    }
    incr delay_count
    set feed [$pin getNet]
    $pin disconnect
    set delayed [clock_net clock_delay_net_$delay_count]
    $pin connect $delayed
    add_clock_buffer $::clock_delay_buffer clock_delay_$delay_count $feed $delayed $x $y
  }
}

# Balance the groups of sinks at the slow corner: the registers behind each
# tap that share a clock gate or share none, counted by their mean, and each
# slice, counted with the middle of its own insertion from its view. The
# target is the latest group as built. It stays put, since every stage
# added to a tap loads it and moves the target group a little later too.
# An early group gets about four fifths of the
# delay stages that its gap holds, at the delay that one stage gave so far,
# in front of its branches or its slice pin, until every gap is within the
# tolerance.
proc balance_clock {clock} {
  global clock_balance_tolerance clock_balance_rounds clock_delay_step slice_master
  set block [ord::get_db_block]
  set step $clock_delay_step
  set previous {}
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set arrivals [dict get [clock_arrivals] $clock]
    set groups {}
    foreach inst [$block getInsts] {
      if {![string match "${clock}_tap_*_buffer" [$inst getName]]
          && ![string match "clone_*_${clock}_tap_*_buffer" [$inst getName]]} {
        continue
      }
      dict for {gate group} [sink_groups [[$inst findITerm Y] getNet]] {
        set values {}
        foreach name [dict get $group sinks] {
          regsub -all {\\} $name {} plain
          foreach key [list $name $plain] {
            if {[dict exists $arrivals $key]} {
              lappend values [dict get $arrivals $key slow]
              break
            }
          }
        }
        if {[llength $values]} {
          dict set groups "[$inst getName] $gate" [list [dict get $group pins] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
      }
    }
    foreach slice [find_slices] {
      set name [$slice getName]/$clock
      lassign [slice_insertion slow $clock] least most
      dict set groups $name [list [list [$slice findITerm $clock]] \
        [expr {[dict get $arrivals $name slow] + ($least + $most) / 2}]]
    }

    # Learn the delay of a stage from the groups that took stages last round
    set gains {}
    dict for {name entry} $previous {
      lassign $entry stages before
      if {$stages > 0} {
        lappend gains [expr {([lindex [dict get $groups $name] 1] - $before) / $stages}]
      }
    }
    if {[llength $gains]} {
      set step [expr {min(40.0, max(10.0, [tcl::mathop::+ {*}$gains] / [llength $gains]))}]
    }

    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[lmap entry [dict values $groups] {lindex $entry 1}]]
    }
    set early 0
    set previous {}
    dict for {name entry} $groups {
      lassign $entry pins mean
      set gap [expr {$target - $mean}]
      set stages 0
      if {$gap > $clock_balance_tolerance} {
        set stages [expr {max(1, int(0.8 * $gap / $step))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
          delay_pins $pins
        }
        incr early
      }
      dict set previous $name [list $stages $mean]
    }
    puts [format "cts: %s round %d, target %.1f ps, %d of %d groups early, %.1f ps a stage" \
      $clock $round $target $early [dict size $groups] $step]
    if {$early == 0} {
      return
    }
    legalize
  }
  error "cts: $clock is not balanced after $clock_balance_rounds rounds"
}

set delay_count 0
foreach clock {clk mac_clk} {
  balance_clock $clock
}
check_placement -verbose

report_stage cts
save_stage cts
