# Detailed route after an ECO

# Route the nets that an ECO changed. The router can stop with DRT-1231 on a
# pin of a net that kept its wires, where a moved or resized neighbour leaves
# the old wires in the way of the pin's access. The wires of every net on
# that pin's cell then go, and the route runs again. After three such stops
# every signal net is routed again on its global route.
proc route_eco_nets {drc_report end_iteration} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    # Free the pins without access, or every signal net after three tries
    set nets {}
    if {$attempt < 4} {
      foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set inst_name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          error "eco route: no cell $inst_name for pin $pin"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
      if {[dict size $nets] == 0} {
        error "eco route: DRT-1231 without a pin name in the router's report"
      }
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco route: pins without access after try $attempt, [dict size $nets] nets to route again"
  }
  error "eco route: DRT-1231 after every signal net was routed again"
}
