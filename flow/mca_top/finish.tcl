# Top fill, final database and parasitics

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set ::clock_tree_built 1
load_top_stage eco_slew
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Fill every gap in the rows, keeping the taps
filler_placement $fill_cells
check_placement -verbose
global_connect

# Check that the cells and fill cover the rows
set row_um2 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_um2 [expr {$row_um2 + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set covered_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered_um2 [expr {$covered_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "finish: rows %.3f um2, cells and fill %.3f um2" $row_um2 $covered_um2]
if {$covered_um2 < $row_um2 - 0.01} {
  error "finish: the rows keep [format %.3f [expr {$row_um2 - $covered_um2}]] um2 unfilled"
}

# Write the database, DEF and netlist before extraction, which drops the
# router's patches. The netlist leaves out fill and taps.
save_stage final
write_def $stage_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/final.v

# Extract once. The kit has a single set of extraction rules, so the same
# parasitics serve every corner.
extract_routed_parasitics $stage_dir/final.spef
budget_scan_enable
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Estimate the static drop with the bumps 50 um apart for each rail. M8 and
# M9 take the resistance of the extraction rules first, since the platform
# gives them none and the analysis stops without it.
dict for {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
set drops {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $stage_dir/reports/ir_$net.csv -error_file $stage_dir/reports/ir_$net.error
  set worst 0.0
  set file [open $stage_dir/reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  lappend drops [format "ir_%s_estimate_pct %.2f" $net [expr {100.0 * $worst / $supply_voltage}]]
}
report_stage final $drops
