# Top stages after placement

# Give scan enable back the budget that the constraints meant before the
# tree. Its input delay counts from a clk register's arrival, and the bound
# into the slices' mac_clk scan flops ignores clock latency but not that
# arrival. Neither sign-off mode times scan enable.
proc budget_scan_enable {} {
  set period [get_property [get_clocks clk] period]
  set arrival [mean_clock_arrival clk slow]
  set_max_delay [expr {$period + $arrival}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks mac_clk]
  puts [format "stages: scan enable bound %.1f ps, from a clk arrival of %.1f ps" \
    [expr {$period + $arrival}] $arrival]
}

# Scale the kit's wire estimate to what extraction finds, so that repair
# ahead of routing aims at the routed timing
proc correlate_wire_rc {} {
  global kit_dir wire_resistance_scale wire_capacitance_scale
  set file [open $kit_dir/setRC.tcl]
  set text [read $file]
  close $file
  foreach {line layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $wire_resistance_scale}] \
      -capacitance [expr {$capacitance * $wire_capacitance_scale}]
  }
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text line resistance capacitance]} {
    error "stages: no signal wire estimate in $kit_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $wire_resistance_scale}] \
    -capacitance [expr {$capacitance * $wire_capacitance_scale}]
}

# Free the hold buffers, which the platform's bar on weak cells takes out
proc free_hold_buffers {} {
  global hold_buffers
  foreach pattern $hold_buffers {
    unset_dont_use [get_lib_cells $pattern]
  }
}

# Extract the routed wires with the kit's rules and time the top on them.
# The technology LEF gives the cuts no resistance, so they take the values
# of the kit's estimate first.
proc extract_routed_parasitics {{spef ""}} {
  global kit_dir stage_dir via_resistance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  if {$spef eq ""} {
    set spef $stage_dir/extracted.spef
  }
  write_spef $spef
  read_spef $spef
}

# Insertion of a slice's own tree at one of its clock pins, from its timing
# view of a corner, as {min max} in ps. The view gives the least insertion
# with the early derate and the greatest with the late one, so both are
# taken back to the middle, where flat timing counts the arrivals.
proc slice_insertion {corner pin} {
  global slice_libs slice_insertion_cache view_derate
  if {![info exists slice_insertion_cache($corner,$pin)]} {
    set file [open [dict get $slice_libs $corner]]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "stages: no pin $pin in the slice view of $corner"
    }
    set body [string range $text $start [expr {$start + 2000}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
      if {![regexp $pattern $body -> value]} {
        error "stages: no $type at $pin in the slice view of $corner"
      }
      lappend values $value
    }
    lassign $values least most
    set values [list [expr {$least / [lindex $view_derate 0]}] [expr {$most / [lindex $view_derate 1]}]]
    set slice_insertion_cache($corner,$pin) $values
  }
  return $slice_insertion_cache($corner,$pin)
}

# Clock arrival in ps at every register of the top and at the slices' clock
# pins, midway between early and late, as {clock {pin {corner ps}}}
proc clock_arrivals {} {
  global slice_master
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [list $slice_master]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set arrivals $clock [get_full_name $pin] $corner [expr {1e12 * $seconds}]
      }
    }
  }
  foreach inst [get_cells -filter "ref_name == $slice_master"] {
    foreach port {clk mac_clk} {
      set pin [get_pins [get_full_name $inst]/$port]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner seconds} $corners {
          dict set arrivals $clock [get_full_name $pin] $corner [expr {1e12 * $seconds}]
        }
      }
    }
  }
  return $arrivals
}

# Flat insertion and skew of each clock at each corner. A slice counts with
# the arrival at its clock pin plus its own tree's least and greatest
# insertion from its view. The top's own registers are listed apart.
proc clock_tree_figures {} {
  global slice_master
  set figures {}
  dict for {clock pins} [clock_arrivals] {
    set top {}
    set flat {}
    set slice {}
    dict for {name corners} $pins {
      set inst [[sta::find_pin $name] instance]
      set is_slice [expr {[[$inst cell] name] eq $slice_master}]
      set pin_name [lindex [split $name /] end]
      dict for {corner ps} $corners {
        if {$is_slice} {
          lassign [slice_insertion $corner $pin_name] least most
          dict lappend flat $corner [expr {$ps + $least}] [expr {$ps + $most}]
          dict lappend slice $corner [expr {$ps + ($least + $most) / 2}]
        } else {
          dict lappend top $corner $ps
          dict lappend flat $corner $ps
        }
      }
    }
    dict for {corner values} $flat {
      set values [lsort -real $values]
      set line [list min [lindex $values 0] max [lindex $values end] \
        skew [expr {[lindex $values end] - [lindex $values 0]}]]
      foreach {kind group} [list top $top slice $slice] {
        if {[dict exists $group $corner]} {
          set list [lsort -real [dict get $group $corner]]
          lappend line ${kind}_sinks [llength $list] \
            ${kind}_mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
            ${kind}_min [lindex $list 0] ${kind}_max [lindex $list end]
        }
      }
      dict set figures $clock $corner $line
    }
  }
  return $figures
}

# Worst slew at a clock pin of a register or a slice in ps, over the loaded corners
proc worst_clock_pin_slew {} {
  set worst 0.0
  set where ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Write the figures of a stage to reports/NAME.rpt and print them
proc report_stage {name {extra {}}} {
  global stage_dir
  set block [ord::get_db_block]
  set lines {}

  dict for {figure value} [report_slack $name] {
    lappend lines [format "%s %.1f" $figure $value]
  }

  dict for {clock corners} [clock_tree_figures] {
    dict for {corner values} $corners {
      set text "clock_${clock}_$corner"
      dict for {key value} $values {
        append text [format " %s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
      }
      lappend lines $text
    }
  }
  lassign [worst_clock_pin_slew] slew pin
  lappend lines [format "clock_pin_slew_ps %.1f %s" $slew $pin]

  set mix [report_cell_mix $name]
  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used_um2 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used_um2 [expr {$used_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  lappend lines [format "cells %d" [dict get $mix cells]]
  lappend lines [format "cell_area_um2 %.1f" [dict get $mix area]]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * $used_um2 / $core_um2}]]
  lappend lines [format "slvt_pct %.1f" [dict get $mix slvt_pct]]
  lappend lines {*}$extra

  set file [open $stage_dir/reports/$name.rpt w]
  puts $file [join $lines "\n"]
  close $file
  puts "report $name:\n  [join $lines "\n  "]"
}
