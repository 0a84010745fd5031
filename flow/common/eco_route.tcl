# Detailed route after an ECO

# Route every signal net again on its global route, since the router does
# not take up the wires of an earlier session cleanly. In run slice-1.2-2 it
# stopped with DRT-1231, on a pin that no ECO had touched, on the unchanged
# routed slice as well as after the ECO round. The caller judges what
# remains.
proc route_eco_nets {drc_report end_iteration} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco route: every signal net routed again ($rerouted had wires)"
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
}
