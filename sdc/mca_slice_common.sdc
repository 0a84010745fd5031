# Multicast arbiter slice, constraints of every mode

# Clock uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Drive the clock ports too, except while the timing views of the block are
# written, because write_timing_model adds the driver to every arc
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk mac_clk}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the store banks twice as much, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Raw resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock mac_clk [get_ports mac_rst_n]

# Bound the raw resets and leave out their hold checks, because each one is
# asynchronous at the pin and enters only two-stage reset synchronizers
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {rst_n mac_rst_n}]

# Bound every crossing from the MAC clock to the core clock to the shorter period
# and leave out hold, because each one enters a two-stage synchronizer or is a
# credit FIFO word that is read only after its Gray pointer has passed one
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks clk]
