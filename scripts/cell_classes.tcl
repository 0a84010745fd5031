# Placed cells by class

proc fail {message} {
  puts "cell_classes: FAIL: $message"
  exit 1
}

if {![info exists ::env(CELLS_DATABASE)] || ![file isfile $::env(CELLS_DATABASE)]} {
  fail "CELLS_DATABASE is not set or does not exist"
}
set report_file $::env(CELLS_REPORT)
read_db $::env(CELLS_DATABASE)
set block [ord::get_db_block]

# Sort each cell by the step that made it. The tools name their cells, and
# synthesis names the rest with a leading underscore or after the RTL.
proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    TAPCELL* - FILLER* - DECAP* { return physical }
    SDFH* - DFF* - DHL* - DLL* - ICG* {
      if {[string match clkbuf* $name] || [string match clkload* $name]} { return clock_tree }
      return registers
    }
  }
  switch -glob -- $name {
    hold* { return hold_buffers }
    clkbuf* - clkload* - delaybuf* - clock_delay* - *_trunk_* - cts_* { return clock_tree }
    *scan*buffer* - scan_* { return scan }
    input* - output* - place* - rebuffer* - split* - wire* - max_length* - fanout* - load_slew* - max_cap* - \
    slew* - gate_* - rsz_* - buffer* - tie* - repair* { return repair }
  }
  if {[$inst getSourceType] eq "TIMING"} {
    return repair
  }
  return logic
}

# Count the classes and their area
set counts {}
set areas {}
set classes {registers logic scan clock_tree repair hold_buffers}
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set class [cell_class $inst]
  if {$class eq "physical"} {
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Follow each hold buffer back through buffers to the port or cell that
# starts its path, and group the buffers by that start
proc path_start {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return cell
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [lindex [split [$port getName] {[}] 0]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match {*BUF*} [[$driver getMaster] getName]] && ![string match {HB*} [[$driver getMaster] getName]]} {
      return cell
    }
    set inst $driver
  }
  return cell
}
set starts {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] eq "hold_buffers"} {
    dict incr starts [path_start $inst]
  }
}

# Write the table
set output [open $report_file w]
set total 0
foreach class $classes {
  puts $output [format "cells_%s %d %.1f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
}
puts $output "cells_total $total"
foreach start [lsort [dict keys $starts]] {
  puts $output "hold_buffers_from_$start [dict get $starts $start]"
}
close $output
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
