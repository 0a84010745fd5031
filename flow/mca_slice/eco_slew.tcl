# Slice slew ECO on the routed database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
set ::clock_tree_built 1
load_stage eco_2
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $stage_dir/eco_2.spef
budget_scan_enable
report_slack "before"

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
set nets [slow_nets]
puts "eco_slew: [llength $nets] nets with slew misses: $nets"
if {[llength $nets] == 0} {
  report_stage eco_slew [list "eco_cells 0"]
  save_stage eco_slew
  file copy -force $stage_dir/eco_2.spef $stage_dir/eco_slew.spef
  exit
}

# Center of an instance in um
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Record the edits for the incremental global route
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Split each slow net. The half of its loads farthest from the driver moves
# to a new buffer placed at their center and fed from the same net.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set changed {}
set touched {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_slew: no net $name in the database, left as it is"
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
    puts "eco_slew: $name has no cell driver or a single load, left as it is"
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
  set half [odb::dbNet_create $block ${name}_far]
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
  set buffer [odb::dbInst_create $block $buffer_master ${buffer_name}_slew]
  $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $far]}]] \
    [ord::microns_to_dbu [expr {$sum_y / [llength $far]}]]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $half
  lappend changed $buffer
  dict set touched $name $net
  dict set touched [$half getName] $half
  puts [format "eco_slew: %s split, %d of %d loads behind %s" $name [llength $far] [llength $loads] [$buffer getName]]
}

global_connect

# Legalize the new buffers around the other cells
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the split nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_slew.rpt
route_eco_nets $stage_dir/reports/route_drc_eco_slew.rpt $route_end_iteration
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco_slew: $violations violations remain"
}
if {![design_is_routed]} {
  error "eco_slew: unrouted nets remain"
}
save_stage eco_slew

# Time the patched slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_slew.spef
budget_scan_enable
set left [slow_nets]
puts "eco_slew: [llength $left] nets with slew misses after the split"
report_stage eco_slew [list "eco_cells [llength $changed]" "slew_nets_left [llength $left]" \
  "router_violations $violations"]
