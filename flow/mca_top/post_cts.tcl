# Top timing repair after the clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Read the constraints with the tree built, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
load_top_stage cts
correlate_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
budget_scan_enable
free_hold_buffers
report_slack "before repair"

# Legalize inside the fences, which take the new buffers that stand in them.
# Hold buffers on the pins by the channel between slices 1 and 2 can find
# the rows near them full, so a failed pass is repeated with a wider reach.
set slice_height [ord::dbu_to_microns [[[lindex [find_slices] 0] getMaster] getHeight]]
set displacement [list 30 [expr {int(ceil($slice_height / 2 + 3))}]]
proc legalize {} {
  global displacement
  adopt_into_fences
  if {[catch {detailed_placement -max_displacement $displacement} message]} {
    puts "post_cts: legalization within $displacement um failed, again within 150 60 um: $message"
    detailed_placement -max_displacement {150 60}
  }
}

# Repair slew, capacitance and fanout, then setup at the slow corner and hold
# at the fast one
set_max_fanout $repair_max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent

# Legalize and repair what legalization cost
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
legalize
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_stage post_cts
save_stage post_cts
