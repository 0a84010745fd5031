# Flat timing of the top and its slices

# Stop with a message and a non-zero exit, so that make sees the failure
proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "$name: $path does not exist"
  }
  return $path
}

set kit_dir [file normalize [setting KIT_DIR]]
set cell_flavours {L R SL}
set corner_suffix {slow SS typical TT fast FF}

# Write the netlist of a database, and for an unrouted top its parasitics
# estimated from placement. This part runs in openroad.
if {[info exists ::env(FLAT_WRITE_NETLIST)]} {
  set database [input_file FLAT_DATABASE]
  set netlist $::env(FLAT_WRITE_NETLIST)
  file mkdir [file dirname $netlist]
  puts "flat_timing: read $database"
  read_db $database
  write_verilog $netlist.partial
  file rename -force $netlist.partial $netlist
  puts "flat_timing: wrote $netlist"
  if {[info exists ::env(FLAT_WRITE_SPEF)]} {
    set spef $::env(FLAT_WRITE_SPEF)
    foreach flavour $cell_flavours {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
    }
    foreach lib [split [setting FLAT_EXTRA_LIBERTY]] {
      read_liberty $lib
    }
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef.partial
    file rename -force $spef.partial $spef
    puts "flat_timing: wrote $spef, parasitics estimated from placement"
  }
  exit 0
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {![dict exists $corner_suffix $corner]} {
  fail "corner $corner is none of [dict keys $corner_suffix]"
}
set suffix [dict get $corner_suffix $corner]
set sdc_file [input_file FLAT_SDC]
set top_verilog [input_file FLAT_TOP_VERILOG]
set slice_verilog [input_file FLAT_SLICE_VERILOG]
set slice_spef [input_file FLAT_SLICE_SPEF]
set top_spef ""
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef [input_file FLAT_TOP_SPEF]
}
set top_parasitics "extracted"
if {[info exists ::env(FLAT_TOP_PARASITICS)]} {
  set top_parasitics $::env(FLAT_TOP_PARASITICS)
}
set report_file [setting FLAT_REPORT]
set insertion_limit 600.0
set skew_limit 100.0
set ::env(SIGNOFF_MODE) $mode
puts "flat_timing: mode $mode, corner $corner ($suffix)"
puts "flat_timing: top $top_verilog"
puts "flat_timing: slice $slice_verilog"

# Read the cells of one corner. The store banks have a typical view only.
if {[info commands suppress_message] ne ""} {
  source $kit_dir/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}
set library $kit_dir/lib/NLDM
foreach flavour $cell_flavours {
  set vt ${flavour}VT
  read_liberty $library/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
read_liberty $library/fakeram_256x64.lib

# Link the top over the slice's netlist, not its timing view
read_verilog $slice_verilog
read_verilog $top_verilog
if {![link_design mca_top]} {
  fail "mca_top does not link"
}
set slices {}
for {set k 0} {$k < 8} {incr k} {
  set inst [get_cells -quiet u_slice_$k]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "mca_slice"} {
    fail "u_slice_$k is not an mca_slice"
  }
  lappend slices u_slice_$k
}
puts "flat_timing: linked mca_top with [llength [get_cells -hierarchical *]] instances"

# Read the constraints with the clocks propagated, as the sign-off modes are
# timed after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Restate the slice's own constraints that the top's do not reach: the wider
# derate of the store banks, and the bound on the crossings from mac_clk to
# clk. The top's own mac_clk registers feed only the slices' credit FIFOs,
# so every such crossing lies in a slice.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks clk]

# Annotate each slice copy and the top
foreach slice $slices {
  puts "flat_timing: read $slice_spef for $slice"
  if {![read_spef -path $slice $slice_spef]} {
    fail "$slice_spef does not annotate $slice"
  }
}
if {$top_spef eq ""} {
  set top_parasitics none
  puts "flat_timing: top has no parasitics, its wires are ideal"
} else {
  puts "flat_timing: read $top_spef for the top ($top_parasitics)"
  if {![read_spef $top_spef]} {
    fail "$top_spef does not annotate mca_top"
  }
}

set lines [list "mode $mode" "corner $corner" "top_netlist $top_verilog" "top_parasitics $top_parasitics" \
  "slice_netlist $slice_verilog" "slice_parasitics $slice_spef"]
set failures {}

# Report the worst slack and the total negative slack
file mkdir [file dirname $report_file]
foreach {check side} {setup max hold min} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "flat_timing: %s %s %s worst %.1f ps, total %.1f ps" $mode $corner $check $worst $total]
  lappend lines [format "%s_wns_ps %.1f" $check $worst] [format "%s_tns_ps %.1f" $check $total]
  if {$corner ne "typical" && $worst < 0.0} {
    lappend failures [format "%s slack %.1f ps" $check $worst]
  }
}
report_checks -path_delay max -digits 1 -format full_clock_expanded > [file rootname $report_file]_setup.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded > [file rootname $report_file]_hold.rpt

# Measure the clock arrival at every flop and SRAM clock pin, midway between
# early and late as the port budgets take it. Clock gates are left out.
source /opt/signoff/sdc.tcl
set arrivals [::clock_arrival::latencies]
foreach clock {clk mac_clk} {
  if {![dict exists $arrivals $clock]} {
    fail "clock $clock reaches no register"
  }
  set values {}
  set sram_values {}
  set slice_values {}
  set top_values {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set picoseconds [expr {1e12 * [lindex [dict values $corners] 0]}]
    lappend values [list $picoseconds [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      lappend sram_values $picoseconds
    }
    if {[string match u_slice_* [get_full_name $pin]]} {
      lappend slice_values $picoseconds
    } else {
      lappend top_values $picoseconds
    }
  }
  set slice_sinks [llength $slice_values]
  set values [lsort -real -index 0 $values]
  lassign [lindex $values 0] earliest earliest_pin
  lassign [lindex $values end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "flat_timing: %s %s %s sinks %d (%d in slices, %d SRAM), insertion %.1f to %.1f ps, skew %.1f ps" \
    $mode $corner $clock [llength $values] $slice_sinks [llength $sram_values] $earliest $latest $skew]
  puts "flat_timing:   earliest $earliest_pin, latest $latest_pin"
  lappend lines [format "%s_sinks %d" $clock [llength $values]] \
    [format "%s_sram_sinks %d" $clock [llength $sram_values]] \
    [format "%s_insertion_min_ps %.1f" $clock $earliest] \
    [format "%s_insertion_max_ps %.1f" $clock $latest] \
    [format "%s_skew_ps %.1f" $clock $skew] \
    "${clock}_earliest_pin $earliest_pin" "${clock}_latest_pin $latest_pin"
  foreach {part part_values} [list slices $slice_values top $top_values] {
    if {[llength $part_values]} {
      set part_values [lsort -real $part_values]
      puts [format "flat_timing:   %s in the %s %.1f to %.1f ps" $clock $part [lindex $part_values 0] [lindex $part_values end]]
      lappend lines [format "%s_%s_insertion_ps %.1f %.1f" $clock $part [lindex $part_values 0] [lindex $part_values end]]
    }
  }
  if {[llength $sram_values]} {
    set sram_values [lsort -real $sram_values]
    lappend lines [format "%s_sram_insertion_ps %.1f %.1f" $clock [lindex $sram_values 0] [lindex $sram_values end]]
  }

  # Judge the core clock in the functional mode, where every clock gate
  # passes its edge to the timer
  if {$clock eq "clk" && $mode eq "func"} {
    if {$latest > $insertion_limit} {
      lappend failures [format "clk insertion %.1f ps over %.0f ps" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
  }
}

# Write the figures and the verdict
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
lappend lines "verdict $verdict"
set output [open $report_file w]
puts $output [join $lines "\n"]
close $output
puts "flat_timing: wrote $report_file"
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
# Typical slack is shown but not judged, since the limits stand at the slow and fast corners
if {$corner eq "typical"} {
  puts "flat_timing: PASS $mode $corner (slack reported only, not judged at this corner)"
  exit 0
}
puts "flat_timing: PASS $mode $corner"
exit 0
