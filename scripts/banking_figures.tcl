# Store bank figures of the routed slice

proc fail {message} {
  puts "banking_figures: FAIL: $message"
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
set corner [setting BANKING_CORNER]
if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner $corner is neither slow nor fast"
}
set suffix [dict get {slow SS fast FF} $corner]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set database [input_file BANKING_DATABASE]
set spef [input_file BANKING_SPEF]
set report_file [setting BANKING_REPORT]
puts "banking_figures: $database at $corner ($check)"

# Read the routed slice and the cells of one corner. The banks have a typical view only.
source $kit_dir/liberty_suppressions.tcl
read_db $database
set library $kit_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
read_liberty $library/fakeram_256x64.lib

# Time the functional mode after the tree, as sign-off does
set ::clock_tree_built 1
read_sdc sdc/mca_slice_func.sdc
set_propagated_clock [all_clocks]
if {![read_spef $spef]} {
  fail "$spef does not annotate the slice"
}

# Find the two banks and the codeword bits that each holds
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
if {[lsort $banks] ne {u_store.u_bank_high u_store.u_bank_low}} {
  fail "expected the banks u_store.u_bank_low and u_store.u_bank_high, found: $banks"
}
set first_bit {u_store.u_bank_low 0 u_store.u_bank_high 64}
set lines [list "database $database" "parasitics $spef" "corner $corner" "check $check"]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Report the outline, each bank's place and the side of its pins
set die [$block getDieArea]
puts "banking_figures: die [microns [$die dx]] x [microns [$die dy]] um"
lappend lines "die_um [microns [$die dx]] [microns [$die dy]]"
foreach bank {u_store.u_bank_low u_store.u_bank_high} {
  set inst [$block findInst $bank]
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr pin_x [lindex [$iterm getAvgXY] 1]
      incr pins
    }
  }
  set pin_side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  set bits "[expr {[dict get $first_bit $bank] + 63}]:[dict get $first_bit $bank]"
  puts "banking_figures: $bank holds bits $bits, [$inst getOrient] at ([microns [$box xMin]] [microns [$box yMin]])\
    to ([microns [$box xMax]] [microns [$box yMax]]) um, pins on its $pin_side edge"
  lappend lines "${bank}_bits $bits" "${bank}_orientation [$inst getOrient]" \
    "${bank}_box_um [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]" \
    "${bank}_pin_edge $pin_side"
}
set low_box [[$block findInst u_store.u_bank_low] getBBox]
set high_box [[$block findInst u_store.u_bank_high] getBBox]
set gap [microns [expr {[$high_box xMin] - [$low_box xMax]}]]
puts "banking_figures: $gap um between the banks' inner edges"
lappend lines "bank_gap_um $gap"

# Give the routed length of a net, as the router's database holds it
proc routed_length {net} {
  utl::teeStringBegin
  report_wire_length -net [$net getName] -detailed_route
  set text [utl::teeStringEnd]
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
    fail "no routed length for net [$net getName]: $text"
  }
  return $length
}

# Take the mean clock arrival at the slice's registers, banks left out
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $arrivals clk]} {
  fail "clk reaches no register"
}
set values {}
dict for {pin corners} [dict get $arrivals clk] {
  lappend values [expr {1e12 * [lindex [dict values $corners] 0]}]
}
set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "banking_figures: clk at the registers %.1f ps on average, midway between early and late" $register_mean]
lappend lines [format "register_clock_arrival_ps %.1f" $register_mean]

# Time each bit from the bank's read data pin to the read data register, and
# measure the wire on that path
set rise arrival_${side}_rise
foreach bank {u_store.u_bank_low u_store.u_bank_high} {
  set clock_pin [get_pins $bank/clk]
  set clock_timed [get_property $clock_pin $rise]

  # Take the clock arrival midway between early and late, as the port budgets do
  set clock_arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  set worst {}
  set lengths {}
  set distances {}
  set access {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set start [get_pins "$bank/rd_out\[$bit\]"]
    set path_end [lindex [find_timing_paths -from $start -path_delay $side] 0]
    if {$path_end eq ""} {
      fail "no $check path from $bank/rd_out\[$bit\]"
    }
    set end_pin [$path_end pin]
    set end_name [get_full_name $end_pin]
    set slack [expr {1e12 * [$path_end slack]}]
    set path_pins [[$path_end path] pins]
    set code_bit [expr {[dict get $first_bit $bank] + $bit}]
    if {![regexp {^u_read_path\.read_code\[([0-9]+)\][^/]*/D$} $end_name -> end_bit] || $end_bit != $code_bit} {
      fail "$bank/rd_out\[$bit\] ends at $end_name, not at read_code\[$code_bit\]"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $bit $end_name]
    }
    lappend access [expr {[get_property $start $rise] - $clock_timed}]

    # Sum the routed nets that the data passes, from the bank pin to the register
    set length 0.0
    foreach pin $path_pins {
      if {[get_property $pin direction] eq "output"} {
        set length [expr {$length + [routed_length [[sta::sta_to_db_pin $pin] getNet]]}]
      }
      if {$pin eq $start} {
        break
      }
    }
    lappend lengths $length
    lassign [[sta::sta_to_db_pin $start] getAvgXY] found start_x start_y
    lassign [[sta::sta_to_db_pin $end_pin] getAvgXY] found end_x end_y
    lappend distances [ord::dbu_to_microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
  }

  lassign $worst slack bit end_name
  set lengths [lsort -real $lengths]
  set distances [lsort -real $distances]
  set access [lsort -real $access]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  puts [format "banking_figures: %s read data %s slack %.1f ps (rd_out\[%d\] to %s)" $bank $check $slack $bit $end_name]
  puts [format "banking_figures: %s access %.1f to %.1f ps as timed, clock pin at %.1f ps midway" $bank \
    [lindex $access 0] [lindex $access end] $clock_arrival]
  puts [format "banking_figures: %s routed wire to the read register %.1f to %.1f um, mean %.1f um; pin to pin %.1f to %.1f um" \
    $bank [lindex $lengths 0] [lindex $lengths end] $mean [lindex $distances 0] [lindex $distances end]]
  lappend lines [format "%s_read_%s_slack_ps %.1f" $bank $check $slack] \
    "${bank}_read_worst_end $end_name" \
    [format "%s_access_ps %.1f %.1f" $bank [lindex $access 0] [lindex $access end]] \
    [format "%s_clock_arrival_ps %.1f" $bank $clock_arrival] \
    [format "%s_read_wire_um %.1f %.1f %.1f" $bank [lindex $lengths 0] $mean [lindex $lengths end]] \
    [format "%s_read_distance_um %.1f %.1f" $bank [lindex $distances 0] [lindex $distances end]]

  # Time the access itself: address, enables and write data into the bank
  foreach {group patterns} {control {addr_in* ce_in we_in} write_data {wd_in*}} {
    set pins [get_pins [lmap pattern $patterns {string cat $bank / $pattern}]]
    set path_end [lindex [find_timing_paths -to $pins -path_delay $side] 0]
    if {$path_end eq ""} {
      fail "no $check path into the $group pins of $bank"
    }
    set slack [expr {1e12 * [$path_end slack]}]
    set end_name [get_full_name [$path_end pin]]
    set path_pins [[$path_end path] pins]
    set from ""
    foreach pin [lreverse $path_pins] {
      if {[get_property $pin is_register_clock]} {
        set from [get_full_name [get_cells -of_objects $pin]]
        break
      }
    }
    puts [format "banking_figures: %s %s %s slack %.1f ps (%s from %s)" $bank $group $check $slack $end_name $from]
    lappend lines [format "%s_%s_%s_slack_ps %.1f" $bank $group $check $slack] \
      "${bank}_${group}_worst_end $end_name" "${bank}_${group}_worst_start $from"
  }
}

# Write the figures
file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output [join $lines "\n"]
close $output
puts "banking_figures: wrote $report_file"
