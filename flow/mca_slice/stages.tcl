# Slice stages after placement

# Give scan enable back the budget that the constraints meant before the
# tree. Its input delay counts from a mac_clk register's arrival, and the
# bound on crossings into clk ignores clock latency but not that arrival,
# so the built tree would take its latency out of the 475 ps that the
# scan enable tree has to reach every flop. Neither sign-off mode times
# scan enable, since both hold it by case analysis.
proc budget_scan_enable {} {
  set period [get_property [get_clocks clk] period]
  set arrival [mean_clock_arrival mac_clk slow]
  set_max_delay [expr {$period + $arrival}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks clk]
  puts [format "stages: scan enable bound %.1f ps, from a mac_clk arrival of %.1f ps" \
    [expr {$period + $arrival}] $arrival]
}

# Scale the kit's wire estimate to what extraction finds on this layout, so
# that repair ahead of routing aims at the routed timing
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

# Extract the routed wires with the kit's rules and time the slice on them.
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

# Mean, spread and worst slew of the clock arrivals at the registers, for
# each clock and corner, with the store banks' clock pins listed apart.
# Arrivals are taken as the port budgets take them (sdc.tcl), midway
# between early and late.
proc clock_tree_figures {} {
  set figures {}
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {1e12 * $seconds}]
      }
    }
    dict for {corner values} $by_corner {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set figures $clock $corner [list sinks [llength $values] mean $mean \
        min [lindex $values 0] max [lindex $values end] skew [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  return $figures
}

# Arrival of the clock at each store bank, midway between early and late
proc bank_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        dict set arrivals [$inst getName] $corner [expr {1e12 * $seconds}]
      }
    }
  }
  return $arrivals
}

# Worst slew at a register or bank clock pin in ps, over the loaded corners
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
      lappend lines [format "clock_%s_%s sinks %d mean %.1f min %.1f max %.1f skew %.1f" \
        $clock $corner [dict get $values sinks] [dict get $values mean] \
        [dict get $values min] [dict get $values max] [dict get $values skew]]
    }
  }
  dict for {bank corners} [bank_clock_arrivals] {
    dict for {corner value} $corners {
      lappend lines [format "bank_clock %s %s %.1f" $bank $corner $value]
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
