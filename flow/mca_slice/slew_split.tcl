# Slice slew repair on routed nets, for the ECO rounds

# Collect the nets whose loads see too slow an edge on the extracted wires.
# repair_design sees no wire on a routed net in this session (EST-0027), so
# it passed these long nets, whose slew is mostly that of the wire itself.
proc slow_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [$pin net] ne "NULL"} {
        dict set nets [get_full_name [$pin net]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Center of an instance in um
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split each net in a list. The half of its loads farthest from the driver
# moves to a new buffer placed at their center and fed from the same net.
# A later round may split the same net again, so a name already taken gets
# a number. Returns the new buffers and the nets to route again, by name.
proc split_slow_nets {nets} {
  set block [ord::get_db_block]
  set changed {}
  set touched {}
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "split: no net $name in the database, left as it is"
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
    if {$driver eq "" || [llength $loads] < 2} {
      puts "split: $name has no cell driver or a single load, left as it is"
      continue
    }
    lassign [center_of $driver] driver_x driver_y
    set ranked {}
    foreach pin $loads {
      lassign [center_of [$pin getInst]] x y
      lappend ranked [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set ranked [lsort -real -index 1 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set suffix ""
    set number 1
    while {[$block findNet ${name}_far$suffix] ne "NULL"
           || [$block findInst [regsub -all {[\\\[\]]} $name _]_slew$suffix] ne "NULL"} {
      set suffix _$number
      incr number
    }
    set half [odb::dbNet_create $block ${name}_far$suffix]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      lassign $entry pin distance x y
      $pin disconnect
      $pin connect $half
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    regsub -all {[\\\[\]]} $name _ buffer_name
    set buffer [odb::dbInst_create $block $buffer_master ${buffer_name}_slew$suffix]
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $far]}]] \
      [ord::microns_to_dbu [expr {$sum_y / [llength $far]}]]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    lappend changed $buffer
    dict set touched $name $net
    dict set touched [$half getName] $half
    puts [format "split: %s split, %d of %d loads behind %s" $name [llength $far] [llength $loads] [$buffer getName]]
  }
  return [list $changed $touched]
}
