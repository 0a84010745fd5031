# Top flow settings

# Slice abstract, one Liberty view a corner. The kit has no macro at this level.
set slice_master mca_slice
set slice_lef [file normalize $::env(SLICE_LEF)]
set slice_libs [dict create slow [file normalize $::env(SLICE_LIB_SLOW)] \
  fast [file normalize $::env(SLICE_LIB_FAST)]]
set macro_masters {}

# Outline
set site_name asap7sc7p5t
set row_height 0.27
set core_margin 0.54
set spine_height 10.0
set channel_width 5.0

# The west region is sized for its cells at 18%. At 25% it was 21 um wide,
# and its vertical tracks overflowed in global route, since the release
# logic and the ingress hold buffers stand there.
set west_utilization 0.18

# Each strip holds the buffers of one slice edge's ports, about 530 of them,
# at a low density, so that every port route keeps its straight track
set strip_rows 16

# Slice origins on a multiple of the site, M3 and M5 pitches, so that the
# slice pins stay on the top's tracks in both orientations
set slice_grid 0.432
set slice_halo_x 1.08
set slice_halo_y 0.54

# Layers
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Placement: rows of the spine left outside the column fences next to each
# slice row
set place_density 0.55
set spine_rows_open 3

# Scan: the top's own chains 40 and 41 on clk and 42 on mac_clk, with a
# buffer under each chain input that the RTL leaves without a load, and one
# that feeds the scan flops' enables
set scan_chains {40 clk 41 clk 42 mac_clk}
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Clock tree: SLVT buffers, wires estimated on M5. The trunk is made of
# BUFx16f stages. The taps take BUFx12f, which the builder does not count as
# its own buffer, so that it grows a tree below them. A slice pin or a tap
# that is early against the flat target gets BUFx4 delay stages.
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 20.0
set view_derate {0.95 1.05}
set clock_balance_tolerance 15.0
set clock_balance_rounds 8

# Wire estimate against extraction, from the routed slice until the top has
# its own figures
set wire_capacitance_scale 1.15
set wire_resistance_scale 1.3

# Repair in ps. The setup margin is kept for routing. The hold margin covers
# the difference between the slice's timing view and flat timing.
set repair_max_fanout 32
set setup_margin 30
set hold_margin 20
set hold_buffer_percent 20
set hold_buffers {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}

# Hold ECO on the routed top in ps. Routing took about 20 ps of the hold
# margin at FF in run make-signoff-1, where the flow read -0.6 ps after it.
set eco_setup_margin 5
set eco_hold_margin 10

# Global route: the share of each layer's tracks kept back. At 0.25 on every
# layer the router needed over 30 extra passes for the vertical overflow in
# the narrow west region, where the release logic and the ingress hold
# buffers stand. M2 keeps its reserve for pin access.
set route_layer_adjustment {M2 0.25 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Detailed route and extraction. The cut resistances in ohms are those of the
# kit's wire estimate, since the technology LEF gives none.
set route_end_iteration 64
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Resistance of the M8 and M9 straps in kohm a um, from the extraction rules.
# The platform gives them none, which stops the power grid analysis.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps of each rail for the flow's own drop estimate, in um, and the slow
# corner's supply in volts
set bump_pitch 50
set bump_size 16
set supply_voltage 0.63

# Fill, in every flavour
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Read the slice views and stages
proc read_slice_views {} {
  global slice_lef
  read_lef $slice_lef
}

proc read_slice_liberty {} {
  global slice_libs
  dict for {corner lib} $slice_libs {
    read_liberty -corner $corner $lib
  }
}

proc load_top_stage {name} {
  global stage_dir
  puts "stage: load $name.odb"
  read_db $stage_dir/$name.odb
  read_kit_liberty
  read_slice_liberty
  read_timing_setup
}

# Find the eight slices in slice order
proc find_slices {} {
  global slice_master
  set block [ord::get_db_block]
  set slices {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_slice_$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
      error "no slice u_slice_$k of $slice_master"
    }
    lappend slices $inst
  }
  return $slices
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Gates in the fan-in of a set of registers, back to registers, slices and ports
proc fan_in_gates {registers} {
  set gates [dict create]
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set driver [net_driver [lindex $nets $index]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $gates $inst]} {
      continue
    }
    dict set gates $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $gates]
}

# Placement groups of the top's own cells: the four spine columns, the west
# broadcast stage and the credit registers of each slice (credit_0 to
# credit_7), with the rest of the west logic left over. Registers and clock
# gates go by instance name, gates by the registers that they feed, and a
# gate that feeds more than one group stays with the rest. Each column and
# each credit group also takes the repeaters from its registers to the slice
# pins.
proc placement_groups {slices} {
  set block [ord::get_db_block]
  set registers [dict create west {} broadcast {} 0 {} 1 {} 2 {} 3 {}]
  for {set index 0} {$index < 8} {incr index} {
    dict set registers credit_$index {}
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set owner west
    if {[string match {u_broadcast.*} [$inst getName]]} {
      set owner broadcast
    }
    regexp {^u_column_([0-3])\.} [$inst getName] -> owner
    if {[regexp {^u_credit_input_([0-7])\.} [$inst getName] -> index]} {
      set owner credit_$index
    }
    dict lappend registers $owner $inst
  }
  set claims [dict create]
  dict for {owner group} $registers {
    foreach gate [fan_in_gates $group] {
      dict lappend claims $gate $owner
    }
  }
  set groups [dict create]
  foreach owner [lsearch -all -inline -not [dict keys $registers] west] {
    set cells [dict get $registers $owner]
    if {![llength $cells]} {
      error "no registers in placement group $owner"
    }
    dict for {gate owners} $claims {
      if {$owners eq [list $owner]} {
        lappend cells $gate
      }
    }
    dict set groups $owner $cells
  }

  # Check that each slice takes its broadcast from its own column and its
  # credit returns from its own credit registers, through repeaters at most.
  # Merged column registers fail here.
  for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    foreach iterm [[lindex $slices $index] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(bc_|seg_sel)} $pin]} {
        set owner $column
        set source u_column_$column
      } elseif {[regexp {^crd_} $pin]} {
        set owner credit_$index
        set source u_credit_input_$index
      } else {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      set path {}
      while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        lappend path [$driver getInst]
        set input [lindex [lmap it [[$driver getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
        set driver [net_driver [$input getNet]]
      }
      if {$driver eq "NULL" || ![string match "$source.*" [[$driver getInst] getName]]} {
        error "[[lindex $slices $index] getName]/$pin is not driven by $source"
      }
      dict set groups $owner [concat [dict get $groups $owner] $path]
    }
  }
  # Sort each group by instance name. A handle's text holds its address, so
  # a sort by handle changed the member order from run to run, and with it
  # the legalizer's result (top-route-8 and make-signoff-2).
  dict for {owner cells} $groups {
    set by_name [dict create]
    foreach inst $cells {
      dict set by_name [$inst getName] $inst
    }
    dict set groups $owner [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  }
  return $groups
}

# Add the cells that repair left inside a fence to its group, since the
# legalizer keeps every cell outside a group out of its region
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set count 0
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr count
        }
      }
    }
    puts "fence: [$region getName] takes $count more cells"
  }
}
