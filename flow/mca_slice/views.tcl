# Slice hand-off views

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]
set view $::env(VIEW)
set views_dir $stage_dir/views
file mkdir $views_dir

# Write the abstract, the netlist and the parasitics from the layout alone
if {$view eq "abstract"} {
  load_stage final layout_only
  write_abstract_lef -bloat_occupied_layers $views_dir/mca_slice.lef.partial
  file rename -force $views_dir/mca_slice.lef.partial $views_dir/mca_slice.lef
  file copy -force $stage_dir/final.v $views_dir/mca_slice.v

  # Copy the parasitics without the extraction date in their header, which
  # would change the checksum from build to build of one layout
  foreach corner {slow typical fast} {
    puts [exec python3 $project_dir/scripts/handoff_undated.py $stage_dir/final.spef \
      $views_dir/mca_slice_$corner.spef]
  }
  puts "views: wrote mca_slice.lef, mca_slice.v and the parasitics of each corner"
  exit
}

# Time the slice at one corner only, since with several loaded every view
# takes the slow corner's clock-to-output. The constraints leave out the
# clock ports' driving cell, which the timing model would add to every arc.
if {![dict exists {slow SS typical TT fast FF} $view]} {
  error "views: no corner $view"
}
set corner_suffix [list $view [dict get {slow SS typical TT fast FF} $view]]
set ::writing_views 1
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef $stage_dir/final.spef
budget_scan_enable

# Report the worst slack and the clock at this corner
set scene [sta::find_scene $view]
lassign [worst_clock_pin_slew] slew pin
puts [format "views: %s setup %.1f ps, hold %.1f ps, worst clock pin slew %.1f ps at %s" $view \
  [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
  $slew $pin]
dict for {clock corners} [clock_tree_figures] {
  dict for {corner values} $corners {
    puts [format "views: clock %s at %s, mean %.1f ps, max %.1f ps, skew %.1f ps" $clock $corner \
      [dict get $values mean] [dict get $values max] [dict get $values skew]]
  }
}

# Write the timing model. A source latency would go into every arc, so it
# is held at zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name mca_slice_$view -cell_name mca_slice \
  $views_dir/mca_slice_$view.lib.partial

# Sort the timing groups of each pin. write_timing_model orders the arcs of
# an input timed by both clocks on the clock edges' memory addresses, which
# change from session to session, so the view's checksum would not repeat.
source $project_dir/scripts/liberty_order.tcl
sort_liberty_timing $views_dir/mca_slice_$view.lib.partial
file rename -force $views_dir/mca_slice_$view.lib.partial $views_dir/mca_slice_$view.lib
puts "views: wrote mca_slice_$view.lib"
