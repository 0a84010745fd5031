# Top scan insertion

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage global_place layout_only
set block [ord::get_db_block]
set db [ord::get_db]
set slices [find_slices]

# Find the net behind the buffer that the flow put on an input port. The
# top's own chain inputs have no load in the RTL, so buffer_ports left them
# bare, and they get a buffer here under the port.
proc buffered_input {name} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set core [$block getCoreArea]
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    regsub -all {[\[\]]} $name _ buffer_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] ${buffer_name}buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm Y] connect $output
    puts "scan: buffer [$buffer getName] on $name"
    return $output
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_buffered"]
      [$buffer findITerm Y] connect $net
    }
  }
  return $net
}

# Remove a tie cell whose net has nothing left to drive
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Feed the scan flops' enables from a branch of their own. Repair then
# builds the tree of the 2,224 enables apart from the net that reaches the
# eight slices and the clock gates across the die, which keeps the slices'
# short budget for the enable. The branch stands beside the buffer of the
# scan_en pin, so that repair grows its tree from there. Placed in the west
# region, it made the enable run from the north edge to the west end and
# back east to the last column (run top-post-cts-2).
set scan_en_net [buffered_input scan_en]
set enable_input [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set branch [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_en_flops_buffer]
$branch setLocation {*}[$enable_input getLocation]
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $scan_en_net
set flops_enable [odb::dbNet_create $block scan_en_flops]
[$branch findITerm Y] connect $flops_enable

# Swap each DFFHQNxN for the SDFHxN of the same drive and flavour, under the
# same name, in the same place and in the same fence. Both have QN only, so
# the chains invert from flop to flop.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {DFFL*} $master_name] || [string match {DFFASR*} $master_name]
      || [string match {DHL*} $master_name] || [string match {DLL*} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan flop to replace it"
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $flops_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {$swapped == 0} {
  error "scan: no flop found to swap"
}

# Give the credit registers in each port strip an enable branch of their
# own, fed along the strips and down the channel between slices 1 and 2,
# beside the clock trunks. Left on the flops' tree, the enable ran from the
# north edge over the slices to the south strips, and repair at global route
# put a repeater over a slice, where no row lay within reach of the
# legalizer (DPL-0036, run top-exp-2). Fed down the west region, the branch
# to the south-east strip missed the enable's bound by 27.5 ps after the
# tree (run top-exp-4).
proc add_enable_buffer {name x y input} {
  global scan_enable_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}
set credit_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_credit_input_([0-7])\.} [$inst getName] -> index] && [$inst findITerm SE] ne "NULL"} {
    dict lappend credit_flops $index $inst
  }
}
if {[dict size $credit_flops] != 8} {
  error "scan: credit registers found for [dict size $credit_flops] slices, not 8"
}
set strip_y {}
dict for {index flops} $credit_flops {
  set sum 0
  foreach inst $flops {
    incr sum [lindex [$inst getLocation] 1]
  }
  dict set strip_y $index [expr {$sum / [llength $flops]}]
}
set channel_x [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]
set north_y [dict get $strip_y 0]
set south_y [dict get $strip_y 4]
set north_net [add_enable_buffer scan_en_credit_north [lindex [$enable_input getLocation] 0] \
  [lindex [$enable_input getLocation] 1] $scan_en_net]
set channel_net [add_enable_buffer scan_en_credit_channel $channel_x $north_y $north_net]
set south_net [add_enable_buffer scan_en_credit_south $channel_x $south_y $channel_net]
dict for {index flops} $credit_flops {
  set slice_box [[lindex $slices $index] getBBox]
  set x [expr {[$slice_box xMin] - [ord::microns_to_dbu 1.5]}]
  set feed [expr {$index < 4 ? $north_net : $south_net}]
  set strip_net [add_enable_buffer scan_en_credit_$index $x [dict get $strip_y $index] $feed]
  foreach inst $flops {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $strip_net
  }
}
puts "scan: [llength [concat {*}[dict values $credit_flops]]] credit registers take their enable from a branch in their strip"

global_connect
report_cell_mix "scan"

# Trace the port that clocks a net back through clock gates and buffers
proc clock_port {net} {
  global clock_port_of_net
  set start [$net getName]
  if {[info exists clock_port_of_net($start)]} {
    return $clock_port_of_net($start)
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_port_of_net($start) [[lindex $bterms 0] getName]
      return $clock_port_of_net($start)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      ICG* {set input CLK}
      BUF* - HB* {set input A}
      default {error "scan: clock of net $start passes $master"}
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "scan: clock of net $start not found"
}

# Find the flops whose D input a net reaches through at most three gates
proc data_successors {net} {
  set flops {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {$depth < 3 && ![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Pair each first synchronizer stage with the flop that it feeds, its second
# stage, so that the chain runs from the one straight into the other
set second_stage {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *stage1* [$inst getName]]} {
    set successors [data_successors [[$inst findITerm QN] getNet]]
    if {[llength $successors] != 1} {
      error "scan: first stage [$inst getName] feeds [llength $successors] flops"
    }
    dict set second_stage [$inst getName] [lindex $successors 0]
  }
}
set second_names [lmap inst [dict values $second_stage] {$inst getName}]
puts "scan: [dict size $second_stage] synchronizer stages paired"

# Give each unit a place along the chains' path. The path runs in 5 um
# columns over the west region, down the even columns and up the odd ones,
# then east along the north half of the spine and back west along its south
# half, so that both ends of every chain lie near the west end of the north
# edge, where the top's own scan ports are.
set column_width [ord::microns_to_dbu 5.0]
set core [$block getCoreArea]
set west_end [expr {[[[lindex $slices 0] getBBox] xMin] - [ord::microns_to_dbu $slice_halo_x]}]
set spine_middle [expr {([[[lindex $slices 4] getBBox] yMax] + [[[lindex $slices 0] getBBox] yMin]) / 2}]
set die_width [[$block getDieArea] xMax]
proc path_position {x y} {
  global core column_width west_end spine_middle die_width
  if {$x < $west_end} {
    set column [expr {($x - [$core xMin]) / $column_width}]
    return [list 0 $column [expr {$column % 2 ? $y : -$y}]]
  }
  if {$y >= $spine_middle} {
    return [list 1 $x 0]
  }
  return [list 2 [expr {$die_width - $x}] 0]
}

# Group the scan flops by clock, each synchronizer pair as one unit
foreach {chain clock} $scan_chains {
  set units($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {$name in $second_names} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend unit [dict get $second_stage $name]
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  foreach member $unit {
    if {[clock_port [[$member findITerm CLK] getNet]] ne $clock} {
      error "scan: [$member getName] is not clocked by $clock"
    }
  }
  if {![info exists units($clock)]} {
    error "scan: $name is clocked by $clock, which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend units($clock) [list {*}[path_position $x $y] $unit]
}

# Order each clock's flops along the path and cut the order into that
# clock's chains
foreach clock [array names units] {
  set chains [dict keys [dict filter $scan_chains value $clock]]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $units($clock)]]]
  set flops 0
  foreach entry $ordered {
    incr flops [llength [lindex $entry 3]]
  }
  set per_chain [expr {double($flops) / [llength $chains]}]
  set count 0
  foreach chain $chains {
    set members($chain) {}
  }
  foreach entry $ordered {
    set chain [lindex $chains [expr {min(int($count / $per_chain), [llength $chains] - 1)}]]
    lappend members($chain) {*}[lindex $entry 3]
    incr count [llength [lindex $entry 3]]
  }
}

# Check that every scan flop sits in exactly one chain
set chained {}
foreach {chain clock} $scan_chains {
  foreach flop $members($chain) {
    lappend chained [$flop getName]
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
if {[lsort $chained] ne [lsort -unique $scan_flops] || [llength $chained] != [llength $scan_flops]} {
  error "scan: [llength $chained] flops chained of [llength $scan_flops]"
}

# Connect scan_in to the first flop, each QN to the next SI, and the last QN to scan_out
foreach {chain clock} $scan_chains {
  set previous [buffered_input "scan_in\[$chain\]"]
  foreach flop $members($chain) {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  if {[llength [$previous getBTerms]] > 0} {
    error "scan: chain $chain ends on a net that already drives a port"
  }
  if {[string match *stage1* [[lindex $members($chain) end] getName]]} {
    error "scan: chain $chain ends on the first synchronizer stage [[lindex $members($chain) end] getName]"
  }

  # Drive scan_out, or the buffer in front of it, in place of the tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set target $scan_out
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set target [[$iterm getInst] findITerm A]
        set tied [$target getNet]
      }
    }
    $target disconnect
    remove_idle_tie $tied
  }
  $target connect $previous
  puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain $clock \
    [llength $members($chain)] [[lindex $members($chain) 0] getName] [[lindex $members($chain) end] getName]]
}

# Check that the slices' chains reach their own ports
for {set index 0} {$index < 8} {incr index} {
  set slice [lindex $slices $index]
  for {set bit 0} {$bit < 5} {incr bit} {
    set chain [expr {5 * $index + $bit}]
    foreach {pin port} [list scan_in scan_in scan_out scan_out] {
      set net [[$slice findITerm "$pin\[$bit\]"] getNet]
      set reached 0
      for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "$port\[$chain\]"] >= 0} {
          set reached 1
          break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$inst ne $slice && [is_repeater $inst]} {
            set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
            set next [[$inst findITerm $other] getNet]
          }
        }
        set net $next
      }
      if {!$reached} {
        error "scan: [$slice getName]/$pin\[$bit\] does not reach $port\[$chain\]"
      }
    }
  }
}
puts "scan: the slices' 40 chains reach their ports"

save_stage scan
