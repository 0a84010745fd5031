# Top synthesis report

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the kit, the slice views and the netlist
read_kit_lefs
read_slice_views
read_kit_liberty
read_slice_liberty
read_verilog $stage_dir/synth.v
link_design mca_top
read_timing_setup

# Count the top's own cells, apart from the slices
set mix [report_cell_mix "synthesis"]
set slices [llength [get_cells -filter "ref_name == $slice_master"]]
set report [open $stage_dir/reports/synth.txt w]
puts $report [format "cells %d" [dict get $mix cells]]
puts $report [format "cell_area_um2 %.1f" [dict get $mix area]]
puts $report [format "slvt_pct %.1f" [dict get $mix slvt_pct]]
puts $report [format "slices %d" $slices]
close $report
puts "synth_report: [dict get $mix cells] cells of the top's own logic, $slices slices"
