# Slice synthesis report

source [file join [file dirname [info script]] .. common stage.tcl]

# Read the netlist
read_kit_lefs
read_verilog $stage_dir/synth.v
link_design mca_slice

# Count cells, flops and threshold-voltage mix
set mix [report_cell_mix "synthesis"]
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "synthesis: flops $flops"

set report [open $stage_dir/reports/synth.rpt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nflops %d\nslvt_pct %.1f" \
  [dict get $mix cells] [dict get $mix area] [dict get $mix macro_area] $flops [dict get $mix slvt_pct]]
close $report

# Hold the SLVT share to its limit
if {[dict get $mix slvt_pct] > 35.0} {
  error [format "synthesis: SLVT share %.1f%% is over the limit of 35%%" [dict get $mix slvt_pct]]
}
