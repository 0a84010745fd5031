# Slice pin slacks, top on the timing views or flat

proc fail {message} {
  puts "boundary_pins: FAIL: $message"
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

set session [setting BOUNDARY_SESSION]
if {$session ni {views flat}} {
  fail "BOUNDARY_SESSION is $session, not views or flat"
}
set corner [setting BOUNDARY_CORNER]
if {$corner ni {slow fast}} {
  fail "BOUNDARY_CORNER is $corner, not slow or fast"
}
set suffix [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set kit_dir [setting KIT_DIR]
set report_file [setting BOUNDARY_PINS]
set ::env(SIGNOFF_MODE) func
puts "boundary_pins: $session session, $check at $suffix"

# Read the views session's reference registers
if {$session eq "flat"} {
  set references_file [input_file BOUNDARY_REFERENCES]
  set channel [open $references_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
      set view_reference($clock) $pin
    }
  }
  close $channel
  if {![array size view_reference]} {
    fail "$references_file names no reference register"
  }
}

# Read the cells of one corner
suppress_msg 1212
set library $kit_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      OA_${vt}_${suffix}_nldm_211120.lib.gz SEQ_${vt}_${suffix}_nldm_220123.lib SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[subst $group]
  }
}
read_liberty $library/fakeram_256x64.lib

# Link the top over the slice's view or over its netlist
if {$session eq "views"} {
  read_liberty [input_file BOUNDARY_SLICE_LIB]
} else {
  read_verilog [input_file BOUNDARY_SLICE_VERILOG]
}
read_verilog [input_file BOUNDARY_TOP_VERILOG]
if {![link_design mca_top]} {
  fail "mca_top does not link"
}
set slices {}
for {set k 0} {$k < 8} {incr k} {
  if {![llength [get_cells -quiet u_slice_$k]]} {
    fail "the top has no u_slice_$k"
  }
  lappend slices u_slice_$k
}

# Budget a port from the views session's register for its clock, and note
# the flat session's own choice for the log
proc view_reference {clock} {
  set own [flat_at_mean_arrival $clock]
  if {![info exists ::view_reference($clock)]} {
    fail "the views session names no reference register for $clock"
  }
  set name $::view_reference($clock)
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference register $name of $clock is not a pin of the flat netlist"
  }
  set ::flat_reference($clock) none
  if {[llength $own] == 4} {
    set ::flat_reference($clock) [get_full_name [lindex $own 3]]
  }
  set ::applied_reference($clock) $name
  return [list -clock $clock -reference_pin $pin]
}

# Swap the SDC's at_mean_arrival for view_reference as soon as it is defined.
# Flat, the mean clock arrival takes every register of the slices too, so it
# picks other reference registers than the views session and skews the
# comparison by their clock offset. The top SDC has no override. Setting a
# delay again after read_sdc replaces one that carries a reference pin, and
# OpenSTA then leaves the port untimed or crashes.
proc take_view_reference {args} {
  if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq "view_reference \$clock"} {
    return
  }
  if {[info commands ::flat_at_mean_arrival] ne ""} {
    rename ::flat_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::flat_at_mean_arrival
  proc ::at_mean_arrival {clock} {view_reference $clock}
}

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
if {$session eq "flat"} {
  trace add execution source leave take_view_reference
}
read_sdc sdc/mca_top_func.sdc
if {$session eq "flat"} {
  trace remove execution source leave take_view_reference
}
set_propagated_clock [all_clocks]

# Record the reference registers of the budgets
set references {}
if {$session eq "views"} {
  set chosen {}
  if {[array exists ::clock_arrival::chosen]} {
    set chosen [lsort [array names ::clock_arrival::chosen]]
  }
  foreach key $chosen {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $references $clock]} {
      fail "the constraints take two reference registers for $clock"
    }
    dict set references $clock $pin
    puts "boundary_pins: views $corner reference $clock $pin"
  }
} else {
  foreach clock [lsort [array names view_reference]] {
    if {![info exists applied_reference($clock)]} {
      fail "the constraints take no budget on $clock, which the views session references"
    }
    dict set references $clock $applied_reference($clock)
    puts "boundary_pins: flat $corner reference $clock $applied_reference($clock), own choice $flat_reference($clock)"
  }
}
if {![dict size $references]} {
  fail "the constraints take no reference register"
}

# Restate the slice's own constraints that the top's do not reach, as
# flat timing does, and annotate the parasitics
if {$session eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks clk]
  set slice_spef [input_file BOUNDARY_SLICE_SPEF]
  foreach slice $slices {
    if {![read_spef -path $slice $slice_spef]} {
      fail "$slice_spef does not annotate $slice"
    }
  }
}
set top_spef [input_file BOUNDARY_TOP_SPEF]
if {![read_spef $top_spef]} {
  fail "$top_spef does not annotate mca_top"
}

# Worst slack over a list of pins, INF where none is timed
proc worst_slack {pins side} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Leaf loads beside a slice pin, inside the slice or outside it. A flat
# hierarchical pin has no timing of its own, and every path through it
# reaches one of these loads.
proc leaf_loads {instance pin inside} {
  set nets [get_nets -quiet -of_objects $pin]
  lappend nets {*}[get_nets -quiet [get_full_name $pin]]
  set loads {}
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      if {[string match "$instance/*" [get_full_name $load]] == $inside} {
        lappend loads $load
      }
    }
  }
  return [lsort -unique $loads]
}

# Time every signal pin of every slice
file mkdir [file dirname $report_file]
set output [open $report_file.partial w]
puts $output "session $session"
puts $output "corner $corner"
puts $output "check $check"
dict for {clock pin} $references {
  puts $output "reference $clock $pin"
}
set count 0
foreach slice $slices {
  set slice_count 0
  foreach pin [get_pins $slice/*] {
    set name [string range [get_full_name $pin] [string length $slice/] end]
    if {$name in {clk mac_clk VDD VSS}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$session eq "views"} {
      set slack [worst_slack [list $pin] $side]
    } else {
      set loads [leaf_loads $slice $pin [expr {$direction eq "input"}]]
      if {![llength $loads]} {
        fail "no leaf load beside $slice/$name"
      }
      set slack [worst_slack $loads $side]
    }
    puts $output "pin $slice $name $direction $slack"
    incr slice_count
  }
  if {!$slice_count} {
    fail "$slice has no signal pin"
  }
  puts "boundary_pins: $session $corner $slice $slice_count pins timed"
  incr count $slice_count
}
close $output
file rename -force $report_file.partial $report_file
puts "boundary_pins: $session $corner wrote $count pins to $report_file"
