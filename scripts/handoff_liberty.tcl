# Top timing view of one corner

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common stage.tcl]
source [file join $flow_dir mca_top settings.tcl]
source [file join $flow_dir mca_top stages.tcl]
set corner $::env(HANDOFF_CORNER)
set lib_file $::env(HANDOFF_LIB)
set spef $::env(HANDOFF_SPEF)

# Load this corner alone, since with several loaded every view takes the
# slow corner's clock-to-output. The slices are timed by their own view of
# the same corner.
set suffixes {slow SS typical TT fast FF}
if {![dict exists $suffixes $corner]} {
  error "handoff_liberty: no corner $corner"
}
set corner_suffix [list $corner [dict get $suffixes $corner]]
set slice_libs [dict create $corner [file normalize $::env(SLICE_LIB_SLOW)]]

# Read the constraints without the clock ports' driving cell, which
# write_timing_model would add to every arc
set ::writing_views 1
set ::clock_tree_built 1
load_top_stage final
set_propagated_clock [all_clocks]
read_spef $spef
budget_scan_enable
foreach port {clk mac_clk} {
  set slew [get_property [get_ports $port] slew_max]
  if {$slew != 0.0} {
    error "handoff_liberty: $port has a driver (slew $slew ps), which the top's constraints\
      must leave out while ::writing_views is set"
  }
}

# Report the worst slack and the clock at this corner
set scene [sta::find_scene $corner]
puts [format "handoff_liberty: %s on the flow's constraints, setup %.1f ps, hold %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
dict for {clock corners} [clock_tree_figures] {
  dict for {name values} $corners {
    puts [format "handoff_liberty: clock %s at %s, top registers mean %.1f ps, flat min %.1f ps, max %.1f ps" \
      $clock $name [dict get $values top_mean] [dict get $values min] [dict get $values max]]
  }
}

# Write the timing model. A source latency would go into every arc, so it
# is held at zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name mca_top_$corner -cell_name mca_top $lib_file.partial
if {![file isfile $lib_file.partial] || [file size $lib_file.partial] == 0} {
  error "handoff_liberty: write_timing_model wrote nothing"
}

# Sort the timing groups of each pin, as for the slice, since the writer's
# order changes from session to session
source $project_dir/scripts/liberty_order.tcl
sort_liberty_timing $lib_file.partial
file rename -force $lib_file.partial $lib_file
puts "handoff_liberty: wrote $lib_file ([file size $lib_file] bytes)"
