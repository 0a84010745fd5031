# Multicast arbiter top, constraints of every mode

# Clock uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Drive the clock ports too, except while the timing views of the top are
# written, because write_timing_model adds the driver to every arc
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk mac_clk}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Sort the scan ports by clock. The fifth chain of each slice and the top's own
# chain 42 shift on mac_clk, and the other chains of the slices and the top's
# own chains 40 and 41 on clk.
set core_scan_in {}
set core_scan_out {}
set mac_scan_in {}
set mac_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
  if {($chain < 40 && $chain % 5 == 4) || $chain == 42} {
    lappend mac_scan_in "scan_in\[$chain\]"
    lappend mac_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

# Raw resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock mac_clk [get_ports mac_rst_n]

# Bound the raw resets and leave out their hold checks, because each one is
# asynchronous at the pin and enters only two-stage reset synchronizers, the
# top's own and those in every slice
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {rst_n mac_rst_n}]
