# Top hold ECO on the routed database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
set ::clock_tree_built 1
load_top_stage detail_route
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# Time on the parasitics that the routed stage extracted. Extraction in this
# session would drop the router's patches before the database is saved.
read_spef $stage_dir/extracted.spef
budget_scan_enable
set before [report_slack "routed"]

# Leave the routed top alone when it meets both margins
set hold_short [expr {[dict get $before hold_wns_ps] < $eco_hold_margin}]
if {[dict get $before setup_wns_ps] >= 0.0 && !$hold_short} {
  puts "eco: the routed top meets timing, nothing to repair"
  report_stage eco [list "eco_cells 0"]
  save_stage eco
  file copy -force $stage_dir/extracted.spef $stage_dir/eco.spef
  exit
}

# Note each cell's master and place, so that only new and resized cells move
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold, and setup where hold repair costs it
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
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

# Add the new buffers that stand in a fence to its group, since the
# legalizer keeps every cell outside a group out of its region
adopt_into_fences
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
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt
route_eco_nets $stage_dir/reports/route_drc_eco.rpt $route_end_iteration
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations violations remain"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
save_stage eco

# Time the patched top on fresh parasitics
extract_routed_parasitics $stage_dir/eco.spef
budget_scan_enable
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_stage eco [list "eco_cells [llength $changed]" "router_violations $violations"]
