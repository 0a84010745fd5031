# Detailed route after an ECO

# Route the nets that an ECO changed. When the router stops with DRT-1231 on
# a pin of an unchanged net, or leaves violations, every signal net is routed
# again on its global route, once, and the caller judges what remains.
proc route_eco_nets {drc_report end_iteration} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
    } message]
    if {!$failed && [drt::detailed_route_num_drvs] == 0} {
      return
    }
    if {$failed && ![string match *DRT-1231* $message]} {
      error $message
    }
    if {$attempt == 2} {
      break
    }

    # Take the wires of every signal net
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    if {$failed} {
      puts "eco route: DRT-1231, $rerouted nets to route again"
    } else {
      puts "eco route: [drt::detailed_route_num_drvs] violations, $rerouted nets to route again"
    }
  }
  if {$failed} {
    error $message
  }
}
