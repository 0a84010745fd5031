# Functional ECO procedures

# Note every cell with its master and place
proc note_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Write the fill as Tcl lines of name, master, place and orientation
proc write_fill_list {block path} {
  set file [open $path w]
  puts $file "set release_fill {"
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    puts $file "  {[$inst getName]} [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    incr count
  }
  puts $file "}"
  close $file
  puts "eco: $count fill cells noted in $path"
}

# Find a net by name, or stop
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

# The net behind the buffer that the flow put on an input port
proc buffered_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The port that clocks a net through buffers alone, or "" behind a clock gate
proc ungated_clock_port {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The flop or port that drives a scan input, through buffers. A chain must
# run from a synchronizer's first stage straight into its second, so no new
# flop may go in between.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The release's cell nearest a point among a list
proc nearest_inst {candidates x y} {
  set best ""
  set best_distance -1
  foreach inst $candidates {
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Create the nets of the copied cones
proc create_patch_nets {block new_nets} {
  foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name already exists"
    }
    odb::dbNet_create $block $name
  }
  puts "eco: [llength $new_nets] nets created"
}

# Connect each changed register to its new cone. Returns the nets whose pins
# changed.
proc rewire_registers {block rewires} {
  set touched {}
  foreach {cell pin old_name new_name} $rewires {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: register $cell not found"
    }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
      error "eco: $cell/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $block $new_name]
    lappend touched $old_name $new_name
  }
  puts "eco: [expr {[llength $rewires] / 4}] register inputs rewired"
  return $touched
}

# Remove the cells that drive nothing now. Returns the nets whose pins
# changed.
proc remove_dead_cells {block dead_cells} {
  set touched {}
  foreach cell $dead_cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: cell $cell not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "eco: [llength $dead_cells] cells removed"
  return $touched
}

# Remove the nets that nothing connects any more. Returns the others.
proc remove_empty_nets {block names} {
  set kept {}
  set seen {}
  set emptied 0
  foreach name $names {
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    } elseif {$net ne "NULL"} {
      lappend kept $name
    }
  }
  puts "eco: $emptied nets left empty and removed"
  return $kept
}

# Create the new nets and cells, turn the new flops into scan flops, rewire
# the changed registers and remove the cells that drive nothing. Returns the
# names of every net whose pins changed.
proc apply_patch {block new_nets new_cells new_flops rewires dead_cells scan_enable clock_port} {
  set db [ord::get_db]
  set touched {}
  create_patch_nets $block $new_nets

  # Create the copied cells
  set created 0
  foreach {name master_name pins} $new_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
      [$inst findITerm $pin] connect [find_net $block $net_name]
      dict set touched $net_name 1
    }
    incr created
  }
  puts "eco: $created cells copied"

  # Create each new flop as the scan flop of the same drive and flavour
  set flops {}
  foreach {name master_name pins} $new_flops {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
      error "eco: new flop $name is a $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net_name} $pins {
      if {$pin eq "CLK"} {
        if {$net_name ne "clock:$clock_port"} {
          error "eco: new flop $name is clocked by $net_name"
        }
        continue
      }
      [$inst findITerm $pin] connect [find_net $block $net_name]
      dict set touched $net_name 1
    }
    [$inst findITerm SE] connect $scan_enable
    dict set touched [$scan_enable getName] 1
    lappend flops $inst
  }
  puts "eco: [llength $flops] flops created"

  set touched [concat [dict keys $touched] [rewire_registers $block $rewires] [remove_dead_cells $block $dead_cells]]
  set touched [remove_empty_nets $block $touched]

  global eco_flops
  set eco_flops $flops
  return $touched
}

# Place each new cell at the centre of the release's cells that it connects
# to, or of the new cells placed so far, then legalize with the release's
# cells locked. New flops then take the clock of the nearest flop on the
# ungated clock and join the scan chain ahead of the nearest flop of that
# clock.
# The release registers that a new gate's output reaches through new gates
# only, or none where it also reaches a port, a macro or a release gate
proc registers_reached {inst new_names} {
  set registers {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return {}
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $current || [$load isOutputSignal]} {
          continue
        }
        set name [$other getName]
        if {[dict exists $new_names $name] && ![string match SDFH* [[$other getMaster] getName]]} {
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend queue $other
          }
        } elseif {![dict exists $new_names $name] && [[$load getMTerm] getName] eq "D"} {
          dict set registers $name $other
        } else {
          return {}
        }
      }
    }
  }
  return [dict values $registers]
}

# Spread the cells of cones copied whole between their registers: each
# cell goes, round after round, to the mean of the centres of its nets,
# where a net's centre is that of its cells, the release's fixed and the
# cone's as placed in the round before. A copied syndrome tree reaches every
# corrected register, so moving its gates to the registers that they feed
# would stack them at one point.
proc spread_cone_cells {block cells rounds} {
  set cone {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cone cell $name not found"
    }
    dict set cone $name $inst
  }
  set nets {}
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set centres {}
    dict for {name net} $nets {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$net getITerms] {
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count > 0} {
        dict set centres $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set shift 0
    dict for {name inst} $cone {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $centres [$net getName]]} {
          continue
        }
        lassign [dict get $centres [$net getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count == 0} {
        continue
      }
      lassign [inst_centre $inst] old_x old_y
      lassign [$inst getLocation] left bottom
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      incr shift [expr {abs($x - $old_x) + abs($y - $old_y)}]
      $inst setLocation [expr {$left + $x - $old_x}] [expr {$bottom + $y - $old_y}]
    }
    if {$round % 10 == 0 || $round == $rounds - 1} {
      puts [format "eco: cone spread round %d, mean shift %.2f um" $round \
        [expr {[ord::dbu_to_microns $shift] / max(1, [dict size $cone])}]]
    }
  }
  puts "eco: [dict size $cone] cells of cones copied whole spread over $rounds rounds"
}

proc place_new_cells {block original leaf_sinks {late_nets {}} {to_registers 1} {cone_cells {}}} {
  global eco_flops
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend new $inst
    }
  }
  set placed {}
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $original $name] || [dict exists $placed $name]} {
            # Pull a cell that drives a register's D pin next to the register,
            # and one that reads a register's old next state, which arrives
            # late, next to that state's driver
            set weight 1
            if {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D"} {
              set weight 8
            } elseif {[$net getName] in $late_nets && [$other isOutputSignal]} {
              set weight 8
            } elseif {[[$iterm getMTerm] getName] eq "D" && [$other isOutputSignal]} {
              # Put a new flop beside the driver of its D pin, which may be a
              # net of the release on a critical path (a pick class of the
              # search lost 40 ps to a distant new flop in run eco-slice-7)
              set weight 16
            }
            lassign [inst_centre $neighbour] x y
            incr sum_x [expr {$weight * $x}]
            incr sum_y [expr {$weight * $y}]
            incr count $weight
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $new {
    if {![dict exists $placed [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
  }

  if {[llength $cone_cells] > 0} {
    spread_cone_cells $block $cone_cells 60
  }

  # Move each gate whose output reaches only release registers, through new
  # gates, to those registers. Placed between its inputs, such a gate sent
  # a register's own output across the slice and back (port 0's read
  # pointer in run eco-slice-14: 63 and 62 fF on two new nets, -412 ps),
  # whereas the patch's other inputs come early from the read path and
  # cross once behind buffers. The top passes to_registers 0 (see
  # top_apply.tcl).
  set new_names {}
  foreach inst $new {
    dict set new_names [$inst getName] 1
  }
  set cone {}
  foreach name $cone_cells {
    dict set cone $name 1
  }
  set moved 0
  foreach inst $new {
    if {!$to_registers || [string match SDFH* [[$inst getMaster] getName]] || [dict exists $cone [$inst getName]]} {
      continue
    }
    set registers [registers_reached $inst $new_names]
    if {[llength $registers] == 0} {
      continue
    }
    set direct 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D"} {
            set direct 1
          }
        }
      }
    }
    if {$direct} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [inst_centre $register] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    incr moved
  }
  puts "eco: $moved gates moved to the registers that they feed"

  # Find the scan enable branches that also reach a clock gate's test
  # enable, whose bound is tight: new flops on such a branch made it miss by
  # 50 ps once the branch was routed again (run eco-slice-21)
  set gate_branches {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        dict set gate_branches [$net getName] 1
      }
    }
  }

  # Clock and scan chain of each new flop
  set ungated {}
  set chained {}
  set enabled {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $original [$inst getName]]} {
      continue
    }
    if {[ungated_clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    lappend ungated $inst
    if {![string match *stage* [$inst getName]] && ![string match *stage* [scan_source [$inst findITerm SI]]]} {
      lappend chained $inst
      if {![dict exists $gate_branches [[[$inst findITerm SE] getNet] getName]]} {
        lappend enabled $inst
      }
    }
  }
  foreach flop $eco_flops {
    lassign [inst_centre $flop] x y
    set clock_neighbour [nearest_inst $ungated $x $y]
    set clock_net [[$clock_neighbour findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net

    # Leave a leaf no more sinks than the tree builder's cluster size
    if {[llength [$clock_net getITerms]] > $leaf_sinks} {
      set others {}
      foreach inst $ungated {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
          lappend others $inst
        }
      }
      set ungated $others
    }
    set chain_neighbour [nearest_inst $chained $x $y]
    set chained [lsearch -all -inline -not -exact $chained $chain_neighbour]

    # Take scan enable from the branch of the nearest flop whose branch
    # reaches no clock gate, since the enable's own net is the root of its
    # buffer tree. Choosing the chain neighbour among those flops alone put
    # neighbours up to 60 um away and the new flops' outputs at 530 ps of
    # slew (run eco-slice-24).
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [[[nearest_inst $enabled $x $y] findITerm SE] getNet]
    set si_net [[$chain_neighbour findITerm SI] getNet]
    set qn_net [[$flop findITerm QN] getNet]
    [$chain_neighbour findITerm SI] disconnect
    [$flop findITerm SI] connect $si_net
    [$chain_neighbour findITerm SI] connect $qn_net
    puts "eco: [$flop getName] on the clock net [$clock_net getName] ([llength [$clock_net getITerms]] pins),\
      scan ahead of [$chain_neighbour getName]"
    global eco_scan_touched
    lappend eco_scan_touched [$si_net getName] [$qn_net getName]
  }

  # Legalize the new cells around the locked release
  legalize_new_cells $block $original
  puts "eco: [llength $new] new cells placed, no cell of the release moved"
}

# Destroy the wires of every net whose pins changed, so that the router
# takes them again. Returns the nets by name.
proc touched_nets {block names} {
  global eco_scan_touched
  if {![info exists eco_scan_touched]} {
    set eco_scan_touched {}
  }
  set nets {}
  foreach name [concat $names $eco_scan_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets $name $net
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $nets
}

# Put back each filler of the release that no cell overlaps, then fill the
# gaps that remain with new fillers
proc restore_fill {block fill_list fill_cells} {
  set db [ord::get_db]
  source $fill_list
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped {}
  foreach {name master_name x y orient} $release_fill {
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: $restored fillers of the release put back, [llength $dropped] covered by new cells"
  filler_placement $fill_cells
  return $dropped
}

# Keep the release's nets near the loads that they had: a release net that
# feeds four new cells or more drives them through one new buffer, and a
# near-critical one drives its distant new loads from a buffer beside it.
# New drivers' nets are left to repair_new_nets: splitting them here by
# 20 um squares put up to 18 buffers on one long net, whose inputs still saw
# 0.8 ns edges (run eco-slice-16). Returns the buffers.
proc buffer_new_loads {block original buffer_name rewired {cone_cells {}}} {
  set cone {}
  foreach name $cone_cells {
    dict set cone $name 1
  }
  set db [ord::get_db]
  set buffer_master [$db findMaster $buffer_name]
  set far_load [ord::microns_to_dbu 10.0]
  set isolate_slack 100.0
  set buffers {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    set new_loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
        set clock 1
      }
      lappend loads $iterm
      if {![dict exists $original [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      }
    }
    if {$clock || $driver eq "" || [llength $new_loads] == 0} {
      continue
    }
    set driver_is_new [expr {![dict exists $original [[$driver getInst] getName]]}]

    # Drive the distant new loads of a release net that feeds a cone copied
    # whole from a buffer beside its driver, as the release's own buffers did
    # before the sweep. The stored codeword's registers drove the copied
    # corrector unbuffered at up to 568 ps of slew in run eco-slice-21.
    set feeds_cone 0
    foreach iterm $new_loads {
      if {[dict exists $cone [[$iterm getInst] getName]]} {
        set feeds_cone 1
      }
    }
    if {!$driver_is_new && $feeds_cone} {
      lassign [inst_centre [$driver getInst]] driver_x driver_y
      set far 0
      foreach iterm $new_loads {
        lassign [inst_centre [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_load} {
          set far 1
        }
      }
      if {$far} {
        set inst [buffer_loads $block $net $new_loads $buffer_master "eco11_isolate_[incr count]"]
        $inst setLocation $driver_x $driver_y
        lappend buffers $inst
      }

    # Isolate the new loads of a release net behind one buffer, except on a
    # register's old next state, which the register's D pin gave up and which
    # the new gates beside the register take instead
    } elseif {!$driver_is_new && [$net getName] ni $rewired && [llength $new_loads] >= 4} {
      lappend buffers [buffer_loads $block $net $new_loads $buffer_master "eco11_isolate_[incr count]"]
    } elseif {!$driver_is_new && [$net getName] ni $rewired
              && [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
                 < $isolate_slack} {
      # Drive a distant new load of a near-critical release net from a
      # buffer beside its driver. A new gate 40 um from an input register's
      # output added 11 fF to it in run eco-slice-15, and the release path
      # behind it, at 32.7 ps of slack, lost 77 ps.
      lassign [inst_centre [$driver getInst]] driver_x driver_y
      set far 0
      foreach iterm $new_loads {
        lassign [inst_centre [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_load} {
          set far 1
        }
      }
      if {$far} {
        set inst [buffer_loads $block $net $new_loads $buffer_master "eco11_isolate_[incr count]"]
        $inst setLocation $driver_x $driver_y
        lappend buffers $inst
      }
    }
  }
  puts "eco: [llength $buffers] buffers put in front of new loads"
  return $buffers
}

# Estimate wires from placement for repair_new_nets, at factor times the
# correlated estimate, since the patch's nets route longer than the
# release's through the release's wires (eco-slice-16: 1.7 to 5.3 times
# their bounding box on five nets with slew misses, 210 vias on a net of
# three pins; 1.26 at the median in run eco-slice-18, with the grid's full
# capacity given to the patch)
proc estimate_patch_parasitics {factor} {
  global kit_dir wire_resistance_scale wire_capacitance_scale clock_wire_layer
  correlate_wire_rc
  set file [open $kit_dir/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text line resistance capacitance]} {
    error "eco: no signal wire estimate in $kit_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$factor * $resistance * $wire_resistance_scale}] \
    -capacitance [expr {$factor * $capacitance * $wire_capacitance_scale}]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Pins over the slew or capacitance limit at the slow corner, by name
proc electrical_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -scenes slow -digits 1
  set text [utl::teeStringEnd]
  set slew {}
  set cap {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section cap
    } elseif {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$section eq ""} {
        error "eco: a violation before its section: $line"
      }
      dict set $section $pin 1
    }
  }
  return [list slew_misses [dict size $slew] cap_misses [dict size $cap]]
}

# Repair slew and capacitance on the nets of the patch alone: the nets that
# reach a new cell's pin, but for clock nets and ports. Every other net is
# marked do-not-touch. No cell is: the resizer stops on a do-not-touch load
# (RSZ-3006), and with the release's drivers of these nets marked, and the
# nets that load them left out, eco-slice-19 left 11 slew misses on a scan
# enable branch. A release cell that repair_design resizes gets its own
# master back afterwards, and the release keeps every size. Release cells
# are the keys of the dict release. The caller gives the parasitics.
proc repair_new_nets {block release slew_margin cap_margin {cone_cells {}} {max_wire_um 0}} {
  set cone {}
  foreach name $cone_cells {
    dict set cone $name 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
      continue
    }
    if {[llength $cone_cells] > 0 && ![dict exists $cone [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
      }
      dict set candidates [$net getName] $net
    }
  }
  dict for {name net} $candidates {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
        dict unset candidates $name
        break
      }
    }
  }
  puts "eco: [dict size $candidates] nets of the patch for repair_design"

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $candidates [$net getName]]}]
  }
  if {$max_wire_um > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_um
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  set added 0
  set resized 0
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      $inst setSourceType TIMING
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      if {[dict exists $release $name]} {
        $inst swapMaster [dict get $masters $name]
        lappend restored $name
      } else {
        incr resized
      }
    }
    $inst setDoNotTouch [dict exists $release $name]
  }
  puts "eco: repair_design added $added buffers and resized $resized new cells;\
    [llength $restored] release cells given their masters back: $restored"
  return [list $added $resized]
}

# Put a buffer, at the centre of the loads, between a net and some of its loads
proc buffer_loads {block net loads master name} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# Legalize the new cells with the release's cells locked
proc legalize_new_cells {block original} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[info procs adopt_into_fences] ne ""} {
    adopt_into_fences
  }

  # Keep new cells 2 um clear of the clock trunk's buffers, where the trunk
  # comes down to M1. A new cell beside them made the router reroute the
  # mac_clk trunk at twice its capacitance (runs eco-slice-4 and eco-slice-5).
  set halo [ord::microns_to_dbu 2.0]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![string match clknet* [$output getName]] || [string match clknet_leaf* [$output getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
    if {[lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $original $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: legalization moved $moved cells that it had to keep"
  }
}

# The shapes of a wire: {via VIA X Y} with the via's origin, or
# {rect LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        lappend shapes [list via $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# A net's global route as a list of its pieces
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Give a net the global route that net_guides listed. A net lists its global
# route last piece first, so the pieces go back in the reverse order (in
# their listed order the router read them as reaching no pin: DRT-0218 in
# run eco-slice-11)
proc set_net_guides {net guides} {
  $net clearGuides
  foreach kept [lreverse $guides] {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# The release's global routes of every signal net, kept before the
# incremental global route
proc keep_release_guides {block} {
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    dict set kept [$net getName] [net_guides $net]
  }
  return $kept
}

# The incremental global route also routes again release nets whose pins did
# not change, where the new cells crowd its grid: in run eco-slice-12 a
# search net (net3268) went from 69 pieces of global route to 365, and the
# detailed router, once it took that net up, followed the new route from 30
# to 79 fF. Every net outside the changed ones gets its release route back,
# so that a release net that the detailed router moves stays where its
# release wire ran.
proc restore_release_guides {block kept routed_nets} {
  set restored 0
  dict for {name guides} $kept {
    if {[dict exists $routed_nets $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[net_guides $net] ne $guides} {
      set_net_guides $net $guides
      incr restored
    }
  }
  puts "eco: $restored release nets given their release global routes back"
  return $restored
}

# Route the changed nets. The detailed router also takes up neighbouring
# release wires where a new wire needs their tracks, and routes them again
# along their release global routes. Returns the router's violations.
proc route_changed_nets {stage end_iteration} {
  global stage_dir
  detailed_route -output_drc $stage_dir/reports/route_drc_${stage}.rpt -droute_end_iter $end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco: routing ends with $violations violations"
  return $violations
}

# Save a routed ECO stage, or stop where violations or unrouted nets remain,
# keeping the routed database for a look at what remains
proc save_routed_stage {name violations} {
  global stage_dir
  if {$violations > 0} {
    write_db $stage_dir/route_violations.odb
    error "eco: $violations violations remain"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets remain"
  }
  save_stage $name
}

# Worst setup at SS and hold at FF into the D pins of the registers that
# match a pattern, in the SDC's unit (ps)
proc register_slack {title pattern} {
  set pins {}
  foreach inst [get_cells $pattern] {
    set pin [get_pins -quiet [get_full_name $inst]/D]
    if {[llength $pin] > 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "eco: no register input matches $pattern"
  }
  set figures {}
  foreach {corner check name} {slow max setup fast min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -corner $corner -to $pins -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "%s: %s at %s into %d inputs of %s, worst %.1f ps" $title $name $corner [llength $pins] $pattern $worst]
    dict set figures ${name}_wns_ps $worst
  }
  return $figures
}

# Swap the release's gates on paths that miss the setup margin at SS to the
# SLVT cell of the same size, in place: the flavours share their footprint
# and pins, so no wire changes. The release's cells are otherwise kept as
# they are, and detoured release wires cost their paths up to 8 ps in run
# eco-slice-22. Returns the swapped cells with their old and new masters.
proc speed_up_release_paths {block release margin} {
  set db [ord::get_db]
  set swapped {}
  for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 200 \
                        -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $release $name] || [dict exists $swapped $name] || [regexp {^(SDF|DFF|ICG)} $master]} {
          continue
        }
        if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} {
          continue
        }
        set faster_master [$db findMaster $faster]
        if {$faster_master eq "NULL"} {
          error "eco: no master $faster"
        }
        $inst setDoNotTouch 0
        $inst swapMaster $faster_master
        $inst setDoNotTouch 1
        dict set swapped $name "$master $faster"
        puts "eco: release cell $name on a path at [format %.1f [get_property $path_end slack]] ps from $master to $faster"
        incr count
      }
    }
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Put a delay cell in front of each register input that misses the hold
# margin at FF, round after round. repair_timing -hold stopped on such an
# input whose register is kept (RSZ-3009 in run eco-slice-22). Returns the
# cells added.
proc mend_hold_misses {block margin master} {
  set added {}
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 200 \
                -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    foreach path_end $ends {
      set pin [$path_end pin]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set keep [$inst isDoNotTouch]
      set name "eco11_hold_[llength $added]"
      lassign [inst_centre $inst] x y
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      $inst setDoNotTouch $keep
      puts "eco: $name in front of [get_full_name $pin] at [format %.1f [get_property $path_end slack]] ps"
      lappend added $name
    }
  }
  return $added
}

# Give each new cell that drives a pin over the slew limit on the extracted
# wires the next larger drive of its family and flavour, up to two steps.
# repair_design resized no new flop in run eco-slice-24, whose outputs stayed
# at up to 530 ps. Returns the cells resized.
proc strengthen_new_drivers {block release} {
  set db [ord::get_db]
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes slow -digits 1
  set text [utl::teeStringEnd]
  set resized {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "eco: no net at the slew miss $name"
    }
    foreach driver [get_pins -of_objects [$pin net] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set cell [$inst getName]
      if {[dict exists $release $cell] || [dict exists $resized $cell]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive suffix flavour]} {
        continue
      }
      set stronger ""
      foreach step {1 2} {
        set candidate [$db findMaster ${family}x[expr {$drive + $step}]${suffix}_ASAP7_75t_$flavour]
        if {$candidate ne "NULL"} {
          set stronger $candidate
          break
        }
      }
      if {$stronger eq ""} {
        continue
      }
      $inst swapMaster $stronger
      dict set resized $cell "$master [$stronger getName]"
      puts "eco: new driver $cell from $master to [$stronger getName] for the slew at $name"
    }
  }
  return $resized
}
