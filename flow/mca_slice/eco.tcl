# Slice timing ECO on the routed database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] slew_split.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
set ::clock_tree_built 1

# The first round works on the routed database, a later round on the one before
if {![info exists eco_stage]} {
  set eco_stage eco
  set eco_source detail_route
  set eco_parasitics extracted.spef
}
load_stage $eco_source
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# Time on the parasitics that the routed stage extracted. Extraction in this
# session would drop the router's patches before the database is saved.
read_spef $stage_dir/$eco_parasitics
budget_scan_enable
set before [report_slack "routed"]

# Repair on the extracted parasitics. Sign-off picks the register that input
# budgets count from one corner at a time, and at FF its pick lay 12.7 ps
# earlier than the flow's pick with both corners loaded (run slice-signoff-1),
# so hold keeps 15 ps here.
set eco_setup_margin 5
set eco_hold_margin 15
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations slew violations"
set hold_short [expr {[dict get $before hold_wns_ps] < $eco_hold_margin}]
if {[dict get $before setup_wns_ps] >= 0.0 && !$hold_short && $slew_violations == 0} {
  puts "eco: the routed slice meets timing, nothing to repair"
  report_stage $eco_stage [list "eco_cells 0"]
  save_stage $eco_stage
  file copy -force $stage_dir/$eco_parasitics $stage_dir/$eco_stage.spef
  exit
}

# Note each cell's master and place, so that only new and resized cells move
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Split the nets whose slew misses lie in the wire itself, which
# repair_design does not see on a routed net (EST-0027), so that one reroute
# serves the round's slew and timing repairs
set slow [slow_nets]
puts "eco: [llength $slow] nets with slew misses: $slow"
split_slow_nets $slow
global_connect
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# Free the hold buffers only now, since repair_design would take them as
# repeaters (an HB1xp67 drove 25 fF at 472 ps of slew in run slice-route-3)
free_hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent

# Legalize new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] || [lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 1] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells added, resized or moved"

# Reroute every net of a changed cell
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_$eco_stage.rpt
route_eco_nets $stage_dir/reports/route_drc_$eco_stage.rpt $route_end_iteration
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "$eco_stage: $violations violations remain"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
save_stage $eco_stage

# Time the patched slice on fresh parasitics
extract_routed_parasitics $stage_dir/$eco_stage.spef
budget_scan_enable
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_stage $eco_stage [list "eco_cells [llength $changed]" "router_violations $violations"]
