# Static IR drop of the slice and the top

proc fail {message} {
  puts "ir_drop: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "$name: $path does not exist"
  }
  return $path
}

# Read the figures of an earlier report, one name and value a line
proc read_figures {file} {
  set channel [open $file]
  set figures {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) (\S+)} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $channel
  return $figures
}

set level [setting IR_LEVEL]
if {$level ni {slice top}} {
  fail "IR_LEVEL is $level, not slice or top"
}
set kit_dir [file normalize [setting KIT_DIR]]
set database [input_file IR_DATABASE]
set sdc_file [input_file IR_SDC]
set report_file [setting IR_REPORT]
set corner [setting IR_CORNER typical]
set corner_suffix [dict create slow SS typical TT fast FF]
if {![dict exists $corner_suffix $corner]} {
  fail "corner $corner is none of [dict keys $corner_suffix]"
}
set suffix [dict get $corner_suffix $corner]
set activity [setting IR_ACTIVITY workload]
if {$activity ni {workload default}} {
  fail "IR_ACTIVITY is $activity, not workload or default"
}
set sram_watts 0.005
set total_limit_pct 2.5
set share_pct [dict create slice 1.0 top 1.5]
set output_dir [file rootname $report_file]
file mkdir $output_dir
set_thread_count [setting THREADS 2]
puts "ir_drop: $level from $database at the $corner corner, $activity activity"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the supply of the corner from the cells' Liberty
set library $kit_dir/lib/NLDM
set volts ""
set channel [open $library/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib]
while {[gets $channel line] >= 0} {
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
    break
  }
}
close $channel
if {$volts eq ""} {
  fail "no nom_voltage in the $suffix Liberty"
}
puts "ir_drop: supply $volts V at the $corner corner"

# Read the cells of the corner, and the view of each macro
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $library/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
if {$level eq "slice"} {
  read_liberty $library/fakeram_256x64.lib
} else {
  read_liberty [input_file IR_SLICE_LIB]
}

# Clock the design as in the functional mode, so that the cells' power
# follows the clock periods
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Give every layer and cut a resistance. The platform leaves M8 and M9
# without one, so they take 0.01 kohm/um, which is 0.4 ohm a square at
# their 40 nm width and a little above the extraction rules' values.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getResistance] <= 0.0} {
    fail "layer $name has no resistance"
  }
}

# Use the extracted wires where they exist, else estimate them from placement
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef [input_file IR_SPEF]
  puts "ir_drop: wire loads from $::env(IR_SPEF)"
} else {
  estimate_parasitics -placement
  puts "ir_drop: wire loads estimated from placement"
}

# Total of the timer's power report
proc cell_power {} {
  utl::teeStringBegin
  report_power
  set printed [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $printed -> watts]} {
    fail "report_power printed no total"
  }
  return $watts
}

# Keep the power at the timer's default activity beside the workload's
set default_watts [cell_power]
puts [format "ir_drop: cells and macros draw %.2f mW at the timer's default activity" [expr {1e3 * $default_watts}]]

# Read the workload's activity, named as in the RTL, under the level's scope
if {$activity eq "workload"} {
  set activity_file [input_file IR_ACTIVITY_FILE]
  set scope [setting IR_ACTIVITY_SCOPE]
  set scope_depth [llength [split $scope /]]
  set stack {}
  set prefix ""
  set inside 0
  set duration ""
  set timescale ""
  set channel [open $activity_file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(([^ ()]+) \(T0 (\d+)\) \(T1 (\d+)\).* \(TC (\d+)\)\)$} $line -> name t0 t1 toggles]} {
      if {$inside} {
        set rtl($prefix[string map {\\ ""} $name]) [list $t0 $t1 $toggles]
      }
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ ""} $name]
    } elseif {$line eq "(NET"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration] || [regexp {^\(TIMESCALE (\d+ ?\w+)\)$} $line -> timescale]} {
      continue
    } elseif {[regexp {^(\(SAIFILE|\(SAIFVERSION |\(DIRECTION |\(PROGRAM_NAME |\(DIVIDER |$)} $line]} {
      continue
    } else {
      fail "$activity_file: unparsed line '$line'"
    }

    # Follow the instance path
    set path [lsearch -all -inline -not -exact $stack ""]
    set inside [expr {[join [lrange $path 0 [expr {$scope_depth - 1}]] /] eq $scope}]
    set relative [lrange $path $scope_depth end]
    set prefix [expr {[llength $relative] ? "[join $relative .]." : ""}]
    if {$inside && [llength $relative]} {
      set rtl_instance([join $relative .]) 1
    }
  }
  close $channel
  if {$duration eq "" || $timescale eq ""} {
    fail "$activity_file has no duration or timescale"
  }
  if {![array exists rtl]} {
    fail "$activity_file has no activity under the scope $scope"
  }
  puts "ir_drop: [array size rtl] bits under $scope in $activity_file"

  # Name the netlist's sources as the RTL does. A port keeps its name, a
  # register drops the suffix that synthesis adds (such as \$_DFF_P_), and an
  # output of a cell that stands for an RTL instance (a macro, a clock gate, a
  # slice) is named by the instance and the pin.
  foreach cell [all_registers -edge_triggered -cells] {
    set register([get_full_name $cell]) 1
  }
  set sources {}
  set entries {}
  set unnamed {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ ""} [$port getName]]
    if {[$port getIoType] eq "INPUT"} {
      lappend sources $name
    }
    if {[info exists rtl($name)]} {
      dict lappend entries "" [list $name {*}$rtl($name)]
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    set as_instance [expr {[$master isBlock] || [info exists rtl_instance($name)]}]
    if {!$as_instance && ![info exists register($name)]} {
      continue
    }
    regsub {\$_[A-Z0-9_]+$} $name "" bit
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || !$as_instance} {
        lappend sources $name/$pin
      }
      set key [expr {$as_instance ? "$name.$pin" : $bit}]
      if {![info exists rtl($key)]} {
        lappend unnamed $name/$pin
        continue
      }
      lassign $rtl($key) t0 t1 toggles

      # A QN output is the register inverted, so its times at 0 and 1 swap
      if {!$as_instance && [string match *N $pin]} {
        lassign [list $t1 $t0] t0 t1
      }
      dict lappend entries [$inst getName] [list $pin $t0 $t1 $toggles]
    }
  }

  # Write the activity in the netlist's names and read it
  set saif_file $output_dir/activity.saif
  set output [open $saif_file w]
  puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE $timescale)"
  puts $output "(DURATION $duration)"
  foreach name [split $scope /] {
    puts $output "(INSTANCE $name"
  }
  dict for {inst pins} $entries {
    if {$inst ne ""} {
      puts $output "(INSTANCE $inst"
    }
    puts $output "(NET"
    foreach entry $pins {
      lassign $entry pin t0 t1 toggles
      puts $output "([regsub -all {[][]} $pin {\\&}] (T0 $t0) (T1 $t1) (TC $toggles))"
    }
    puts $output [expr {$inst ne "" ? "))" : ")"}]
  }
  puts $output [string repeat ")" [expr {$scope_depth + 1}]]
  close $output
  read_saif -scope $scope $saif_file

  # Count the sources that the timer annotated. The timer carries the
  # activity from them through the logic between them.
  utl::redirectStringBegin
  report_activity_annotation -report_annotated
  set printed [utl::redirectStringEnd]
  set annotated_pins [regexp -all -inline -line {^ saif (\S+)$} $printed]
  foreach {match pin} $annotated_pins {
    set annotated($pin) 1
  }
  if {[llength $sources] == 0} {
    fail "the netlist has no ports or registers to annotate"
  }
  set hits 0
  foreach pin $sources {
    incr hits [info exists annotated($pin)]
  }
  if {![regexp -line {^unannotated\s+(\d+)} $printed -> unannotated]} {
    fail "report_activity_annotation printed no count"
  }
  set share_annotated [expr {100.0 * $hits / [llength $sources]}]
  puts [format "ir_drop: activity on %d of %d sources (%.1f%%), the input ports and the outputs of registers and macros" \
    $hits [llength $sources] $share_annotated]
  puts [format "ir_drop: %d pins annotated in all, %d pins left to propagation from them" \
    [expr {[llength $annotated_pins] / 2}] $unannotated]
  if {[llength $unnamed]} {
    puts "ir_drop: [llength $unnamed] outputs have no RTL bit, such as [lrange $unnamed 0 2]"
  }

  # Fail below 90% of the sources. Synthesis leaves a few registers without
  # their RTL name (48 of 3,741 in the slice), while a dump whose names miss
  # the netlist annotates the input ports alone, about 5% of the sources.
  set activity_floor_pct 90.0
  if {$share_annotated < $activity_floor_pct} {
    fail [format "activity annotated on %.1f%% of the sources, under the floor of %.0f%%" $share_annotated \
      $activity_floor_pct]
  }
  set workload_watts [cell_power]
  puts [format "ir_drop: cells and macros draw %.2f mW at the workload's activity" [expr {1e3 * $workload_watts}]]
}

# Check the grid that the sources feed
set grid_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
puts "ir_drop: supply straps on [lsort [dict keys $grid_layers]]"

# Set the power of the macros: 5 mW a bank in the slice, and in the top each
# slice's own total from its analysis
set macro_watts 0.0
set slice_figures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    fakeram_256x64 {
      set watts $sram_watts
    }
    mca_slice {
      if {![dict size $slice_figures]} {
        set slice_figures [read_figures [input_file IR_SLICE_REPORT]]
        foreach name {power_w VDD_drop_mv VSS_drop_mv activity} {
          if {![dict exists $slice_figures $name]} {
            fail "$::env(IR_SLICE_REPORT) has no $name"
          }
        }
        if {[dict get $slice_figures activity] ne $activity} {
          fail "$::env(IR_SLICE_REPORT) is at the [dict get $slice_figures activity] activity, the top at the $activity"
        }
      }
      set watts [dict get $slice_figures power_w]
    }
    default {
      fail "no power for macro [$inst getName] of [$master getName]"
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_watts [expr {$macro_watts + $watts}]
}
puts [format "ir_drop: macros draw %.2f mW in all" [expr {1e3 * $macro_watts}]]

# Feed the top at its bump sites. The grid's own pins on every M9 strap
# give way to one pin a bump point, the size of the strap's width.
if {$level eq "top"} {
  if {![dict exists $grid_layers M9] || ![dict exists $grid_layers M8]} {
    fail "the top has no M8 and M9 mesh, straps on [lsort [dict keys $grid_layers]]"
  }
  set bumps_file [input_file IR_BUMPS]
  set channel [open $bumps_file]
  set text [read $channel]
  close $channel
  set half_pad [ord::microns_to_dbu 0.8]
  foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> points]} {
      fail "$bumps_file has no sources for $net_name"
    }
    set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points]
    if {[llength $points] == 0} {
      fail "$bumps_file has no source points for $net_name"
    }
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach {match layer x y} $points {
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half_pad}] [expr {$y - $half_pad}] \
        [expr {$x + $half_pad}] [expr {$y + $half_pad}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_drop: $net_name fed at [expr {[llength $points] / 4}] points from $bumps_file"
  }
} else {
  foreach net_name {VDD VSS} {
    set layers {}
    set count 0
    foreach port [[$block findNet $net_name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
          incr count
        }
      }
    }
    if {$count == 0} {
      fail "$net_name has no pins to feed it"
    }
    puts "ir_drop: $net_name fed at $count pin shapes on [dict keys $layers]"
  }
}

# Analyze each rail
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
}
set figures [dict create level $level database $database corner $corner supply_v $volts \
  activity $activity default_cell_power_w $default_watts]
if {$activity eq "workload"} {
  dict set figures activity_file $activity_file
  dict set figures activity_scope $scope
  dict set figures activity_annotated_pct [format %.1f $share_annotated]
  dict set figures workload_cell_power_w $workload_watts
}
puts "ir_drop: cell power at the $activity activity, macros as set"
foreach net_name {VDD VSS} {
  set voltage_file $output_dir/$net_name.voltage.csv
  file delete $voltage_file
  utl::teeStringBegin
  set stopped [catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]
  set printed [utl::teeStringEnd]
  if {$stopped} {
    fail "analyze_power_grid stopped on $net_name: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $printed -> watts]} {
    fail "no total power in the report of $net_name"
  }
  if {![file isfile $voltage_file]} {
    fail "analyze_power_grid wrote no voltages for $net_name"
  }

  # Find the worst node, and in the top the worst node of each slice
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  set worst_at ""
  set slice_worst {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst ($x $y)"
    }
    if {[regexp {^u_slice_[0-7]$} $inst]} {
      if {![dict exists $slice_worst $inst] || $drop > [dict get $slice_worst $inst]} {
        dict set slice_worst $inst $drop
      }
    }
  }
  close $channel
  if {$worst_at eq ""} {
    fail "no voltages in $voltage_file"
  }
  dict set figures power_w $watts
  dict set figures ${net_name}_drop_mv [format %.2f [expr {1e3 * $worst}]]
  dict set figures ${net_name}_drop_pct [format %.3f [expr {100.0 * $worst / $volts}]]
  dict set figures ${net_name}_worst_at [string map {" " _} $worst_at]
  puts [format "ir_drop: %s %s worst drop %.2f mV (%.3f%% of %.2f V) at %s, power %.2f mW" \
    $level $net_name [expr {1e3 * $worst}] [expr {100.0 * $worst / $volts}] $volts $worst_at [expr {1e3 * $watts}]]

  if {$level eq "top"} {
    if {[dict size $slice_worst] != 8} {
      fail "the voltages of $net_name name [dict size $slice_worst] slices, not 8"
    }
    set worst_slice ""
    set slice_drop 0.0
    dict for {inst drop} $slice_worst {
      puts [format "ir_drop: top %s at %s %.2f mV" $net_name $inst [expr {1e3 * $drop}]]
      if {$drop >= $slice_drop} {
        set slice_drop $drop
        set worst_slice $inst
      }
    }
    set own [expr {1e-3 * [dict get $slice_figures ${net_name}_drop_mv]}]
    set total [expr {max($slice_drop + $own, $worst)}]
    dict set figures ${net_name}_drop_at_slice_mv [format %.2f [expr {1e3 * $slice_drop}]]
    dict set figures ${net_name}_worst_slice $worst_slice
    dict set figures ${net_name}_slice_own_mv [format %.2f [expr {1e3 * $own}]]
    dict set figures ${net_name}_total_mv [format %.2f [expr {1e3 * $total}]]
    dict set figures ${net_name}_total_pct [format %.3f [expr {100.0 * $total / $volts}]]
    puts [format "ir_drop: %s total %.2f mV (%.3f%%): top %.2f mV at %s plus the slice's own %.2f mV" \
      $net_name [expr {1e3 * $total}] [expr {100.0 * $total / $volts}] [expr {1e3 * $slice_drop}] \
      $worst_slice [expr {1e3 * $own}]]
  }
}

# Judge the drop of each rail against the limit of both levels together.
# The slice alone must leave room for the top.
set failures {}
foreach net_name {VDD VSS} {
  set key [expr {$level eq "top" ? "${net_name}_total_pct" : "${net_name}_drop_pct"}]
  set pct [dict get $figures $key]
  puts [format "ir_drop: %s %s own drop %.3f%%, planned share %.1f%%" $level $net_name \
    [dict get $figures ${net_name}_drop_pct] [dict get $share_pct $level]]
  if {$pct > $total_limit_pct} {
    lappend failures [format "%s %s drop %.3f%% over %.1f%%" $level $net_name $pct $total_limit_pct]
  }
}
dict set figures verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set output [open $report_file w]
dict for {name value} $figures {
  puts $output "$name $value"
}
foreach failure $failures {
  puts $output "failure $failure"
}
close $output
puts "ir_drop: wrote $report_file"
if {[llength $failures]} {
  puts "ir_drop: FAIL: [join $failures {, }]"
  exit 1
}
puts "ir_drop: PASS $level"
exit 0
