# Hand-off netlist with supplies and top abstract

proc fail {message} {
  puts "handoff_views: FAIL: $message"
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
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path does not exist or is empty"
  }
  return $path
}

proc publish {partial path} {
  if {![file isfile $partial] || [file size $partial] == 0} {
    fail "$path was not written"
  }
  file rename -force $partial $path
  puts "handoff_views: wrote $path ([file size $path] bytes)"
}

set database [input_file HANDOFF_DATABASE]
puts "handoff_views: read $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Write the netlist with supply pins for LVS, without fill and taps as in
# the flow's netlist, since they hold no device
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
set netlist [setting HANDOFF_PG_NETLIST]
write_verilog -include_pwr_gnd -remove_cells $physical $netlist.partial

# Check that every cell and macro has its supplies in that netlist
set channel [open $netlist.partial]
set text [read $channel]
close $channel
foreach supply {VDD VSS} {
  if {![regexp "\\m(inout|input) +$supply;" $text]} {
    fail "$netlist has no supply port $supply"
  }
}
set unsupplied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
if {$unsupplied > 0} {
  fail "$unsupplied supply pins of cells are unconnected"
}
publish $netlist.partial $netlist

if {![info exists ::env(HANDOFF_LEF)]} {
  exit 0
}

# Check that the slices of the top are the hand-off slice: same outline
# and the same pins as its abstract
set slice_lef [input_file HANDOFF_SLICE_LEF]
set channel [open $slice_lef]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  fail "no SIZE in $slice_lef"
}
set lef_pins [lsort [regexp -all -inline -line {^\s*PIN \S+} $text]]
set lef_pins [lmap pin $lef_pins {lindex $pin 1}]
set master [[ord::get_db] findMaster mca_slice]
if {$master eq "NULL"} {
  fail "$level holds no mca_slice"
}
set master_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {abs([ord::dbu_to_microns [$master getWidth]] - $width) > 0.001
    || abs([ord::dbu_to_microns [$master getHeight]] - $height) > 0.001} {
  fail "the slices of $level measure [ord::dbu_to_microns [$master getWidth]] by\
    [ord::dbu_to_microns [$master getHeight]] um, the abstract $width by $height um"
}
if {$master_pins ne [lsort $lef_pins]} {
  fail "the slices of $level and $slice_lef differ in their pins"
}
puts "handoff_views: the slices of $level match $slice_lef ($width by $height um, [llength $lef_pins] pins)"

# Give the M8 supply straps pins beside the M9 ones. write_abstract_lef
# writes a supply pin only where the database has one, and the top's grid
# makes its pins on M9 alone, so the chip would see the M8 straps only as
# an obstruction.
set added_pins {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "$level has no $net_name pin"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  puts "handoff_views: $net_name pins from the grid by layer: $layers"
  if {[dict exists $layers M8]} {
    continue
  }
  set added 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  if {$added == 0} {
    fail "$net_name has no M8 strap"
  }
  puts "handoff_views: $net_name gets $added M8 pins from its straps"
  lappend added_pins "$added of $net_name"
}
if {[llength $added_pins] > 0 && [info exists ::env(HANDOFF_NOTE)]} {
  set channel [open $::env(HANDOFF_NOTE) w]
  puts $channel [join [list "lef: write_abstract_lef writes the top's supply pins only where the database has them," \
    "and the top's grid makes them on M9 alone. scripts/handoff_views.tcl added the M8 straps" \
    "([join $added_pins { and }]) as pins, so $level.lef offers the supply on M8 and M9."]]
  close $channel
}

# Write the abstract with every used layer blocked, as for the slice
set lef [setting HANDOFF_LEF]
write_abstract_lef -bloat_occupied_layers $lef.partial

# Check the supply pins and the blocked layers in the abstract
set channel [open $lef.partial]
set text [read $channel]
close $channel
foreach net_name {VDD VSS} {
  if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> body]} {
    fail "$lef has no pin $net_name"
  }
  foreach layer {M8 M9} {
    set rects 0
    foreach {all port} [regexp -all -inline "LAYER $layer ;\n((?:\\s*RECT \[^\n\]*\n)+)" $body] {
      incr rects [regexp -all {RECT} $port]
    }
    if {$rects == 0} {
      fail "$lef has no $layer shape in pin $net_name"
    }
    puts "handoff_views: $net_name has $rects $layer shapes in $lef"
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  fail "$lef has no obstructions"
}
set blocked [regexp -all -inline {LAYER (\S+) ;} $obstructions]
set blocked [lmap {all layer} $blocked {set layer}]
puts "handoff_views: blocked layers [join $blocked {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fail "$lef does not block $layer"
  }
}
publish $lef.partial $lef
