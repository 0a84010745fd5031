# Slice ECO repair on the patched database

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. mca_slice settings.tcl]
source [file join [file dirname [info script]] .. mca_slice stages.tcl]
source [file join [file dirname [info script]] patch.tcl]
set ::clock_tree_built 1
load_stage eco_patch
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef $stage_dir/eco_patch.spef
budget_scan_enable
set before [report_slack "patched"]

set misses [electrical_misses]
puts "eco: patched slice, on extracted wires: $misses"

# Leave the patched slice alone when it meets timing and the electrical limits
set eco_setup_margin 5
if {[dict get $before setup_wns_ps] >= 0.0 && [dict get $before hold_wns_ps] >= 0.0
    && [dict get $misses slew_misses] == 0 && [dict get $misses cap_misses] == 0} {
  puts "eco: the patched slice meets timing and the electrical limits, nothing to repair"
  report_stage eco_repair [list "repair_cells 0" "slew_misses 0" "cap_misses 0"]
  save_stage eco_repair
  file copy -force $stage_dir/eco_patch.spef $stage_dir/eco_repair.spef
  exit
}

# Size the new cells only. The release's cells are marked do-not-touch, and
# buffering stops on a do-not-touch load (RSZ-3006 in run eco-slice-4), so
# setup repair resizes. Hold repair buffers, and runs only on a miss.
set original [note_cells $block]
# The patch's nets take the tracks that the release leaves, as in the patch
dict for {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer 0.0
}
set release_guides [keep_release_guides $block]
global_route -start_incremental

# Repair the patch's nets that still miss the slew or capacitance limit on
# the extracted wires, then size the new cells for setup
set release {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set release [$inst getName] 1
  }
}
# Repair on the placement estimate, since repair_design does not read the
# extracted wires (EST-0027) and fell back on wire load models, which left 25
# slew misses in run eco-slice-23. Then time on the extracted wires again.
if {[dict get $misses slew_misses] > 0 || [dict get $misses cap_misses] > 0} {
  estimate_patch_parasitics 1.5
  repair_new_nets $block $release 10 10
  read_spef $stage_dir/eco_patch.spef
  strengthen_new_drivers $block $release
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
set eco_hold_margin 5.0
set hold_cells {}
if {[dict get $before hold_wns_ps] < $eco_hold_margin} {
  set hold_cells [mend_hold_misses $block $eco_hold_margin HB1xp67_ASAP7_75t_R]
}

# Legalize the new and resized cells with the release's cells locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] || [lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_new_cells $block $original
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# A release net can still miss the slew limit where the router moved its
# wire for the patch's wires: net4887, a release buffer's 100 um net, read
# 324 ps at two loads in run eco-slice-20, on both stages, and the register
# correct_mask[0] drove 430 ps in run eco-slice-24. Its driver takes the SLVT
# cell of the same size and footprint, in place and with its wires as they
# are. Only the extracted parasitics of this session decide which.
proc speed_up_release_drivers {block release} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes slow -digits 1
  set text [utl::teeStringEnd]
  set swapped {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "eco: no net at the slew miss $name"
    }
    set net [$block findNet [get_full_name [$pin net]]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[dict exists $release [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $swapped [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} {
      continue
    }
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} {
      error "eco: no master $faster"
    }
    $driver setDoNotTouch 0
    $driver swapMaster $faster_master
    $driver setDoNotTouch 1
    dict set swapped [$driver getName] "$master $faster"
    puts "eco: release driver [$driver getName] of [$net getName] from $master to $faster"
  }
  return $swapped
}
set swapped [speed_up_release_drivers $block $release]
set release_swapped [speed_up_release_paths $block $release $eco_setup_margin]

# Reroute every net of a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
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
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_repair.rpt
restore_release_guides $block $release_guides $nets
set violations [route_changed_nets eco_repair $route_end_iteration]
save_routed_stage eco_repair $violations

# Time the repaired slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_repair.spef
budget_scan_enable
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set misses [electrical_misses]
puts "eco: repaired slice, on extracted wires: $misses"
report_stage eco_repair [list "repair_cells [llength $changed]" "release_drivers_swapped [dict size $swapped]" \
  "release_path_cells_swapped [dict size $release_swapped]" "hold_cells [llength $hold_cells]" \
  "nets_rerouted [dict size $nets]" \
  "slew_misses [dict get $misses slew_misses]" "cap_misses [dict get $misses cap_misses]" \
  "router_violations $violations"]
