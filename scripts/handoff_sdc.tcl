# Standalone hand-off constraints

proc fail {message} {
  puts "handoff_sdc: FAIL: $message"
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
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path does not exist or is empty"
  }
  return $path
}

set step [setting HANDOFF_STEP]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set corner_suffix {slow SS typical TT fast FF}
if {![dict exists $corner_suffix $corner]} {
  fail "corner $corner is none of [dict keys $corner_suffix]"
}
if {$level ni {mca_slice mca_top}} {
  fail "level $level is neither mca_slice nor mca_top"
}
set kit_dir [file normalize [setting KIT_DIR]]
set spef [input_file HANDOFF_SPEF]
set sdc_file [setting HANDOFF_SDC]
set slack_file [setting HANDOFF_SLACK]
puts "handoff_sdc: $step $level, mode $mode, corner $corner"

# Read the cells of the corner, the store banks in the slice and the
# slice's own view of the corner in the top
proc read_corner_liberty {} {
  global kit_dir corner corner_suffix level
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set suffix [dict get $corner_suffix $corner]
  set library $kit_dir/lib/NLDM
  foreach flavour {L R SL} {
    set vt ${flavour}VT
    read_liberty $library/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  if {$level eq "mca_slice"} {
    read_liberty $library/fakeram_256x64.lib
  } else {
    read_liberty [input_file HANDOFF_SLICE_LIB]
  }
}

# Worst setup and hold slack in ps, over every path and over the paths from
# the inputs and to the outputs, which are the ones that the resolved port
# delays change
proc slack_figures {} {
  set figures {}
  foreach {name check} {setup max hold min} {
    dict set figures ${name}_all [format %.3f [expr {1e12 * [sta::worst_slack_cmd $check]}]]
    set groups [list from_inputs [list -from [all_inputs -no_clocks]] to_outputs [list -to [all_outputs]]]
    foreach {group objects} $groups {
      set worst ""
      foreach end [find_timing_paths {*}$objects -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {1e12 * [$end slack]}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set figures ${name}_$group [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
  }
  return $figures
}

# Run a command and fail on any warning or error that it prints
proc quiet {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $result"
  }
  set problems [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $text]
  if {[llength $problems] > 0} {
    fail "$what printed [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
}

# Arrival of the rising edge of a clock at a register's clock pin on one
# side, early (min) or late (max), in the constraints' unit. OpenSTA counts
# the input and output delays that name a reference pin from this arrival.
# A register with more than one such arrival is refused, since each would
# start a path of its own.
proc pin_arrival {pin_name clock side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "reference pin $pin_name not found"
  }
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_clock mark]} {
      continue
    }
    if {$path_clock eq $clock && $mark eq "^"} {
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {[llength $times] != 1} {
    fail "$pin_name has [llength $times] $side arrivals of the rising edge of $clock, not one"
  }
  return [sta::time_sta_ui [lindex $times 0]]
}

if {$step eq "write"} {
  set database [input_file HANDOFF_DATABASE]
  set project_sdc sdc/${level}_$mode.sdc
  if {![file isfile $project_sdc]} {
    fail "no constraints $project_sdc; run from the root of the repository"
  }

  # Read the routed level at one corner, the parasitics before the
  # constraints so that the budgets count from the extracted tree, and again
  # after them so that the port loads are timed
  read_db $database
  read_corner_liberty
  read_spef $spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $project_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Record the slack on the project's constraints
  set reference [slack_figures]
  set file [open $slack_file w]
  dict for {figure value} $reference {
    puts $file "$figure $value"
    puts "handoff_sdc: project constraints, $figure $value ps"
  }
  close $file

  # Mean insertion and reference registers of each clock
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set insertion {}
  foreach clock $clocks {
    dict set insertion $clock [mean_clock_arrival $clock]
  }
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin_name [join [lrange [split $key ,] 1 end] ,]
    set clock [lindex [split $key ,] 0]
    dict set references $pin_name [list $clock [pin_arrival $pin_name $clock min] [pin_arrival $pin_name $clock max]]
  }

  # Write the constraints as the timer holds them
  set raw_file $sdc_file.raw
  write_sdc -no_timestamp -digits 4 $raw_file
  set channel [open $raw_file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text

  # Replace each reference pin by its arrival on the delay's side. An input
  # delay starts at the arrival and an output delay ends there, so the one
  # adds it and the other takes it off.
  set plain {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_input_delay set_output_delay
  }
  set lines {}
  set resolved 0
  set title ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      regexp {^# ([A-Z][A-Za-z ]+)$} $line -> title
      continue
    }
    set command [lindex [split $line] 0]
    if {$command ni $plain} {
      fail "write_sdc gave a line that this script does not know: $line"
    }
    if {$title ne "" && $title ne "Created by write_sdc"} {
      lappend lines "" "# $title"
    }
    set title ""
    if {![regexp { -reference_pin \[get_pins \{([^{}]+)\}\]} $line -> pin_name]} {
      lappend lines $line
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$} $line -> command value rest]} {
      fail "no delay in $line"
    }
    if {[regexp { -(clock_fall|rise|fall|network_latency_included|source_latency_included)( |$)} " $rest" -> flag]} {
      fail "-$flag with a reference pin is not resolved: $line"
    }
    if {![regexp -- {-clock \[get_clocks \{([^{}]+)\}\]} $rest -> clock]} {
      fail "no clock in $line"
    }
    if {![dict exists $references $pin_name] || [lindex [dict get $references $pin_name] 0] ne $clock} {
      fail "$pin_name is not the reference register of $clock: $line"
    }
    regsub { -reference_pin \[get_pins \{[^{}]+\}\]} $rest {} rest
    set sides {}
    foreach side {min max} {
      if {[regexp " -${side}( |\$)" " $rest"]} {
        lappend sides $side
      }
    }
    if {[llength $sides] == 0} {
      set sides {min max}
    }
    lassign [dict get $references $pin_name] clock early late
    foreach side $sides {
      set arrival [expr {$side eq "min" ? $early : $late}]
      set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set words $rest
      if {![regexp " -${side}( |\$)" " $rest"]} {
        set words "-$side $rest"
      }
      lappend lines [format "%s %.4f %s" $command $delay $words]
      incr resolved
    }
  }

  # Head the file with the insertion that the budgets assume
  set head [list "# $level constraints, mode $mode, corner $corner ([dict get $corner_suffix $corner])" "#" \
    "# Resolved by scripts/handoff_sdc.tcl from $project_sdc on $database" \
    "# and its parasitics. The file reads no other file. Times are in ps, loads in fF." \
    "#" \
    "# The port budgets count from the mean clock arrival at the registers (macros" \
    "# left out). At this corner the routed tree gives this mean insertion:"]
  foreach clock $clocks {
    lappend head [format "#   %-8s %7.1f ps" $clock [dict get $insertion $clock]]
  }
  lappend head "#" \
    "# Each input and output delay below is the budget plus (input) or minus (output)" \
    "# the arrival at one register near that mean, early for -min and late for -max," \
    "# so the numbers hold for this corner and this layout only:"
  dict for {pin_name values} $references {
    lassign $values clock early late
    lappend head [format "#   %-8s %s, early %.1f ps, late %.1f ps" $clock $pin_name $early $late]
  }
  set file [open $sdc_file.partial w]
  puts $file [join [concat $head $lines] "\n"]
  close $file
  file rename -force $sdc_file.partial $sdc_file
  file delete $raw_file
  puts "handoff_sdc: wrote $sdc_file, $resolved delays resolved from [dict size $references] reference registers"
  exit 0
}

if {$step ne "check"} {
  fail "step $step is neither write nor check"
}

# Read the hand-off netlist, Liberty, parasitics and the standalone
# constraints alone, with nothing of the project
set netlist [input_file HANDOFF_NETLIST]
input_file HANDOFF_SDC
read_corner_liberty
read_verilog $netlist
if {![link_design $level]} {
  fail "$level does not link"
}
puts "handoff_sdc: read $sdc_file"
quiet "read_sdc $sdc_file" {read_sdc $sdc_file}
quiet "read_spef $spef" {read_spef $spef}

# Compare with the slack on the project's constraints
set reference {}
set channel [open [input_file HANDOFF_SLACK]]
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+) (\S+)$} $line -> figure value]} {
    fail "unparsed line in $slack_file: $line"
  }
  dict set reference $figure $value
}
close $channel
set failures 0
dict for {figure value} [slack_figures] {
  if {![dict exists $reference $figure]} {
    fail "$slack_file has no $figure"
  }
  set expected [dict get $reference $figure]
  if {$value eq "none" || $expected eq "none"} {
    set agree [expr {$value eq $expected}]
  } else {
    set agree [expr {abs($value - $expected) <= 0.5}]
  }
  puts "handoff_sdc: $figure standalone $value ps, project $expected ps[expr {$agree ? "" : ", DIFFERENT"}]"
  if {!$agree} {
    incr failures
  }
}
if {$failures > 0} {
  fail "$failures slack figures differ by more than 0.5 ps"
}
puts "handoff_sdc: PASS $sdc_file"
