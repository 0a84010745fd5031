# Slice boundary paths, top on the timing views against flat timing

proc fail {message} {
  puts "boundary_paths: FAIL: $message"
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
set corner [setting BOUNDARY_CORNER]
set suffix [dict get {slow SS typical TT fast FF} $corner]
set kit_dir [setting KIT_DIR]
set list_file [setting BOUNDARY_LIST]
set ::env(SIGNOFF_MODE) func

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
link_design mca_top
set ::clock_tree_built 1
read_sdc sdc/mca_top_func.sdc
set_propagated_clock [all_clocks]
if {$session eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks clk]
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_slice_$k [input_file BOUNDARY_SLICE_SPEF]
  }
}
read_spef [input_file BOUNDARY_TOP_SPEF]

# Start, end and slack of each path in a report
proc report_paths {args} {
  sta::redirect_string_begin
  report_checks {*}$args -digits 1
  set text [sta::redirect_string_end]
  set paths {}
  set blocks [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end]
  foreach block $blocks {
    regexp {^(\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> end
    regexp {(-?[0-9.]+)\s+slack} $block -> slack
    set pin ""
    foreach {match name} [regexp -all -inline {(u_slice_[0-7]/\S+) \(mca_slice\)} $block] {
      if {![regexp {/(clk|mac_clk)$} $name]} {
        set pin $name
        break
      }
    }
    lappend paths [list $start $end $slack $pin]
  }
  return $paths
}

# Boundary kinds by slice pin
set kinds {
  broadcast {bc_* seg_sel*}
  report {seg_done* ecc_*}
  egress {egr_*}
  credit {crd_*}
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]

# A port, register or pin of the top by name
proc top_object {name} {
  foreach command {get_ports get_cells get_pins} {
    set found [$command -quiet $name]
    if {[llength $found]} {
      return $found
    }
  }
  fail "no port, cell or pin $name in the top"
}

if {$session eq "views"} {
  # Take the five worst paths of each kind on the views
  set output [open $list_file w]
  dict for {kind patterns} $kinds {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_slice_*/$pattern]
    }
    if {![llength $pins]} {
      fail "no slice pins of kind $kind"
    }
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    set found {}
    if {[llength $inputs]} {
      lappend found {*}[report_paths -path_delay $side -to $inputs -group_path_count 5 -endpoint_path_count 1]
    }
    if {[llength $outputs]} {
      lappend found {*}[report_paths -path_delay $side -through $outputs -group_path_count 5 -endpoint_path_count 1]
    }
    if {![llength $found]} {
      fail "no $check path through the $kind pins"
    }
    foreach path [lrange [lsort -real -index 2 $found] 0 4] {
      lassign $path start end slack pin
      if {$pin eq ""} {
        fail "a $kind path from $start to $end names no slice pin"
      }
      puts $output [list $kind $check $start $end $pin $slack]
      puts [format "boundary_paths: views %s %s %s -> %s %.1f ps" $kind $check $start $end $slack]
    }
  }
  close $output
} else {
  # Time each listed path flat, through the same slice pin
  set channel [open $list_file]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  set output [open [setting BOUNDARY_REPORT] w]
  foreach row $rows {
    lassign $row kind check start end pin slack
    set from [expr {[string match u_slice_* $start] ? {} : [list -from [top_object $start]]}]
    set to [expr {[string match u_slice_* $end] ? {} : [list -to [top_object $end]]}]
    set found [report_paths -path_delay $side {*}$from -through [get_pins $pin] {*}$to]
    if {![llength $found]} {
      fail "no flat path from $start through $pin"
    }
    lassign [lindex $found 0] flat_start flat_end flat_slack
    puts $output [list $kind $check $start $pin $flat_end $slack $flat_slack [format %.1f [expr {$flat_slack - $slack}]]]
    puts [format "boundary_paths: %s %s %s via %s to %s: views %.1f ps, flat %.1f ps" $kind $check $start $pin \
      $flat_end $slack $flat_slack]
  }
  close $output
}
