# Slice clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
load_stage detail_place
correlate_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on the layer that carries the trunks, since the
# platform's default clock resistance is that of the lower layers
set_wire_rc -clock -layer $clock_wire_layer

# Detach the banks' clock pins. The tree builder would put them on a macro
# tree of their own, clocked apart from the registers that they talk to.
set bank_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set bank_clock [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# Create a placed buffer between two nets
proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Center of an instance in um
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Grow both trees. The builder hangs each clock gate's subtree on a tree of
# its own and pads the free registers' tree with delay buffers to match.
# Dummy loads stay out, because the builder picks an INVx3 for them and then
# finds no layout for it (CTS-0118).
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst slew in ps at the clock pins of a net's loads
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set worst [expr {max($worst, [get_property [sta::find_pin $name] slew_max])}]
    }
  }
  return $worst
}

# Split each leaf net whose registers see too slow a clock edge. The loads
# beyond the middle of the net's longer side move to a second buffer of the
# same kind, fed from the same net, so that both halves keep their arrival.
# Only a leaf fed by a buffer is split, since a clock gate is too weak to
# drive a second one.
# The builder leaves such leaves where a few registers lie far apart, as
# the free registers of mac_clk do.
for {set round 1} {$round <= 3} {incr round} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2
        || [worst_load_slew $net] <= $clock_leaf_slew} {
      continue
    }
    set feeder ""
    foreach pin [[[$driver findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set feeder [[$pin getInst] getMaster]
      }
    }
    if {$feeder eq "" || ![string match BUF* [$feeder getName]]
        || [lsearch -glob [lmap pin $loads {[[$pin getInst] getMaster] getName}] BUF*] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [center_of [$pin getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap pin $loads x $xs y $ys {list $pin [expr {$axis ? $y : $x}] $x $y}]]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set half [odb::dbNet_create $block [$net getName]_split$round]
    $half setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      lassign $entry pin position x y
      $pin disconnect
      $pin connect $half
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    add_buffer [[$driver getMaster] getName] [$driver getName]_split$round [[$driver findITerm A] getNet] $half \
      [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    incr split
  }
  estimate_parasitics -placement
  puts "cts: round $round split $split leaf nets"
  if {$split == 0} {
    break
  }
}

# Find the clock buffers that drive registers and no clock gate lies above
proc free_leaf_buffers {port} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set drives_register 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend leaves [$pin getInst]
        }
      }
    }
  }
  return $leaves
}

# Hang each bank's clock pin on a buffer of its own beside the pin, fed from
# a net some levels above the nearest free leaf buffer. The bank is then
# clocked a little ahead of the registers, which eases its 50 ps hold
# requirement on the write data and costs its read data nothing, since the
# read path has most of a cycle to spare.
set leaves [free_leaf_buffers clk]
dict for {name port} $bank_clock {
  set bank [$block findInst $name]
  set clock_pin [$bank findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $leaves {
    lassign [center_of $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set core [$block getCoreArea]
  set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set side [expr {$pin_x < $middle ? 1.0 : -1.0}]
  set x [expr {$pin_x + $side * ($macro_halo_pin_side + 1.0)}]
  set net [odb::dbNet_create $block ${name}_clock]
  regsub -all {[\\\[\]]} [$net getName] _ buffer_name
  $net setSigType CLOCK
  $clock_pin connect $net
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $clock_bank_levels} {incr level} {
    foreach pin [$feed getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set feed [[[$pin getInst] findITerm A] getNet]
        break
      }
    }
  }
  add_buffer $clock_bank_buffer ${buffer_name}_buffer $feed $net $x $pin_y
  puts [format "cts: %s clocked from %s, %d levels above %s" $name [$feed getName] \
    $clock_bank_levels [$nearest getName]]
}

# Legalize the tree
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts
