# Slice floorplan and scan check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/mca_slice/settings.tcl
set stage_dir $project_dir/build/mca_slice
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}
set check_file $stage_dir/detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_file [file normalize $::env(CHECK_DB)]
}
set start_file $stage_dir/floorplan.odb
set failures 0

# Print the result of one item and count the failures
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "check: PASS $item: $detail"
  } else {
    puts "check: FAIL $item: $detail"
    incr failures
  }
}

# Read a database of its own for each file
proc open_block {file} {
  if {![file exists $file]} {
    puts "check: FAIL cannot read $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Convert database units to microns
proc um {value} {
  return [expr {$value / 1000.0}]
}

# Area of a master in um2
proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

puts "check: start $start_file"
puts "check: placed $check_file"

# Measure the starting utilization on the floorplan database
set start [open_block $start_file]
set used 0.0
foreach inst [$start getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster]]}]
}
set core [$start getCoreArea]
set start_pct [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict "start utilization" [expr {abs($start_pct - 100.0 * $core_utilization) <= 3.0}] \
  [format "%.1f%% against %.0f%% planned" $start_pct [expr {100.0 * $core_utilization}]]

set block [open_block $check_file]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline
set aspect [expr {$die_width / $die_height}]
verdict "aspect" [expr {$aspect >= 1.5 && $aspect <= 2.5}] \
  [format "%.3f x %.3f um, %.2f:1 landscape" $die_width $die_height $aspect]

# Check that each macro stands at an end, pin edge to the middle, inside a keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macro count" [expr {[llength $macros] == 2}] "[llength $macros] banks"
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  }
  set pin_edge [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$macro_middle < $middle} {
    set end west
    set faces_middle [expr {$pin_edge > $macro_middle}]
    set at_end [expr {[$box xMin] - [$core xMin] <= 1000}]
  } else {
    set end east
    set faces_middle [expr {$pin_edge < $macro_middle}]
    set at_end [expr {[$core xMax] - [$box xMax] <= 1000}]
  }
  verdict "macro $name" [expr {$faces_middle && $at_end}] \
    "[$inst getOrient] at the $end end, pin edge [expr {$faces_middle ? {facing} : {away from}}] the middle"

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "keep-out $name" 0 "no halo"
    continue
  }
  set pin_side [expr {$end eq "west" ? [$halo xMax] : [$halo xMin]}]
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set ok [expr {[um $pin_side] >= $macro_halo_pin_side - 0.001
    && [um [tcl::mathfunc::min {*}$sides]] >= $macro_halo_other - 0.001}]
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $left && [$other_box xMin] < $right
        && [$other_box yMax] > $bottom && [$other_box yMin] < $top} {
      incr intruders
    }
  }
  verdict "keep-out $name" [expr {$ok && $intruders == 0}] [format \
    "halo %.2f %.2f %.2f %.2f um, %d cells inside" [um [$halo xMin]] [um [$halo yMin]] \
    [um [$halo xMax]] [um [$halo yMax]] $intruders]
}

# Count the threshold-voltage mix of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
verdict "SLVT share" [expr {$slvt_pct <= 35.0}] [format "%.1f%% of %d cells" $slvt_pct $cells]

# Find the side of the die that a port's pin lies on
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return none
}

# Check the pin sides: outer edge north, inner edge south, clocks and resets at the middle
set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    egr_* - crd_* - scan_in* - scan_out* {set planned north}
    default {set planned south}
  }
  set side [pin_side $bterm]
  incr placed_pins
  if {$side ne $planned} {
    lappend wrong "$name on $side, planned $planned"
  }
  if {$name in {clk mac_clk rst_n mac_rst_n scan_en}} {
    set box [$bterm getBBox]
    set fraction [expr {([$box xMin] - [$die xMin]) / double([$die dx])}]
    if {$fraction < 0.4 || $fraction > 0.6} {
      lappend wrong [format "%s at %.0f%% of the inner edge, planned at the middle" $name [expr {100 * $fraction}]]
    }
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
  "$placed_pins signal pins, [llength $wrong] misplaced [lrange $wrong 0 9]"

# Check that the egress ports run in port order from west to east
set spans {}
for {set port 0} {$port < 4} {incr port} {
  set xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(egr_valid|egr_ready|crd_valid)\[(\d+)\]$} $name -> bus bit] && $bit == $port
        || [regexp {^egr_data\[(\d+)\]$} $name -> bit] && $bit / 120 == $port
        || [regexp {^crd_data\[(\d+)\]$} $name -> bit] && $bit / 7 == $port} {
      lappend xs [[$bterm getBBox] xMin]
    }
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [llength $xs]]
}
set in_order 1
for {set port 1} {$port < 4} {incr port} {
  if {[lindex $spans $port 0] <= [lindex $spans [expr {$port - 1}] 1]} {
    set in_order 0
  }
}
verdict "port order" $in_order "egress ports 0 to 3 from west to east"

# Check the routing layers: settings, signal pins and wires on M1 to M6, supply pins on M6
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict "routing layers" [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M6"}] \
  "flow routes $min_routing_layer to $max_routing_layer"
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend above "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend above "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] strap on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend above "[$net getName] wire on [[$decoder getLayer] getName]"
      }
    }
  }
}
verdict "layers used" [expr {[llength $above] == 0}] \
  "[llength $above] shapes off plan [lrange [lsort -unique $above] 0 4]"

# Trace the port that clocks a net through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        switch -glob [[$driver getMaster] getName] {
          ICG* {set next [[$driver findITerm CLK] getNet]}
          BUF* - INV* - HB* - CKINV* {set next [[$driver findITerm A] getNet]}
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return none
    }
    set net $next
  }
  return none
}

# List the scan inputs and ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# List the flops whose D input a net reaches through at most three gates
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
      if {[string match SDF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops [$inst getName]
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

# Trace the scan chains once the flops have been swapped
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    SDF* {lappend scan_flops $inst}
    DFF* {incr plain_flops}
  }
}
if {[llength $scan_flops] == 0} {
  verdict "scan chains" [expr {$plain_flops > 0}] "not stitched yet, $plain_flops flops before the scan swap"
} else {
  verdict "scan swap" [expr {$plain_flops == 0}] "[llength $scan_flops] scan flops, $plain_flops plain flops left"
  set chained {}
  foreach {chain clock} $scan_chains {
    set problems {}
    set length 0
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set previous ""
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
        if {[string match *stage1* $previous]} {
          lappend problems "ends on first stage $previous"
        }
        set net done
        break
      }
      if {[llength $flops] != 1} {
        lappend problems "[llength $flops] scan inputs after [expr {$previous eq {} ? {scan_in} : $previous}]"
        break
      }
      set flop [lindex $flops 0 1]
      set name [$flop getName]
      if {$name in $chained} {
        lappend problems "loops at $name"
        break
      }
      if {[string match *stage1* $previous] && $name ni $previous_feeds} {
        lappend problems "first stage $previous is followed by $name, not by the flop it feeds"
      }
      set flop_clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$flop_clock ne $clock} {
        lappend problems "$name is on $flop_clock"
      }
      lappend chained $name
      incr length
      set previous $name
      set net [[$flop findITerm QN] getNet]
      set previous_feeds [data_successors $net]
    }
    if {$net ne "done" && [llength $problems] == 0} {
      lappend problems "does not reach scan_out\[$chain\]"
    }
    verdict "scan chain $chain" [expr {[llength $problems] == 0 && $length > 0}] \
      "$length flops on $clock [lrange $problems 0 4]"
  }
  verdict "scan coverage" [expr {[llength $chained] == [llength $scan_flops]}] \
    "[llength $chained] of [llength $scan_flops] scan flops in the chains"
}

if {$failures > 0} {
  puts "check: FAIL, $failures items off plan in $check_file"
  exit 1
}
puts "check: PASS, [file tail $check_file] keeps to the floorplan and scan plan"
