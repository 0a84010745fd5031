# Slice detailed placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage repair
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Legalize, repair what legalization cost in setup, and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing: setup at the slow corner, hold at the fast one, clocks still ideal
set report [open $stage_dir/reports/place.rpt w]
dict for {figure value} [report_slack "placement"] {
  puts $report [format "%s %.1f" $figure $value]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

# Report size, utilization and the threshold-voltage mix
set mix [report_cell_mix "placement"]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set placed_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_um2 [expr {$placed_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $report [format "die_um %.3f x %.3f\ncore_um %.3f x %.3f" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "cells %d\ncell_area_um2 %.1f\nutilization_pct %.1f\nslvt_pct %.1f" \
  [dict get $mix cells] [dict get $mix area] [expr {100.0 * $placed_um2 / $core_um2}] [dict get $mix slvt_pct]]
close $report
puts [exec cat $stage_dir/reports/place.rpt]

# Write the netlist and DEF for the withdrawn-shape check and the picture
write_verilog $stage_dir/detail_place.v
write_def $stage_dir/detail_place.def
save_stage detail_place
