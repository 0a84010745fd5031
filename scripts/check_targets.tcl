# Threshold-voltage mix, slice outline and channel checks

set failures 0
set lines {}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "targets: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Print the result of one item, keep it for the report and count the failures
proc verdict {item ok detail} {
  global failures lines
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts "targets: $word $item: $detail"
  lappend lines "$item: $word $detail"
  if {!$ok} {
    incr failures
  }
}

proc open_block {file} {
  if {![file isfile $file]} {
    puts "targets: FAIL: $file does not exist"
    exit 1
  }
  puts "targets: read $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "targets: FAIL: $file holds no design"
    exit 1
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Count the logic cells and the SLVT ones. Taps, fill, decaps and macros
# are no logic cells.
proc cell_mix {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
        || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "targets: FAIL: [$block getName] has no logic cells"
    exit 1
  }
  return [list $cells $slvt]
}

set slvt_limit 35.0
set start_utilization 50.0
set utilization_tolerance 3.0
set aspect_range {1.5 2.5}
set channel_limit 10.0

set slice_start_file [setting CHECK_SLICE_START_DB]
set slice_file [setting CHECK_SLICE_DB]
set top_file [setting CHECK_TOP_DB]
set report_file [setting CHECK_REPORT]
lappend lines "slice_start $slice_start_file" "slice $slice_file" "top $top_file"

# Measure the starting utilization of the slice: cells and macros over the core
set start [open_block $slice_start_file]
set used 0.0
foreach inst [$start getInsts] {
  set used [expr {$used + [area_um2 $start [$inst getMaster]]}]
}
set core [$start getCoreArea]
set core_um2 [expr {[um $start [$core dx]] * [um $start [$core dy]]}]
set start_pct [expr {100.0 * $used / $core_um2}]
verdict "slice start utilization" [expr {abs($start_pct - $start_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f um2 core, %.0f%% +- %.0f planned" $start_pct $core_um2 $start_utilization $utilization_tolerance]

# Check the slice outline
set slice [open_block $slice_file]
set die [$slice getDieArea]
set width [um $slice [$die dx]]
set height [um $slice [$die dy]]
set aspect [expr {$width / $height}]
lassign $aspect_range aspect_min aspect_max
verdict "slice aspect" [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.3f x %.3f um, %.2f:1, %.1f:1 to %.1f:1 allowed" $width $height $aspect $aspect_min $aspect_max]

# Report the utilization that the slice has now
set used 0.0
foreach inst [$slice getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
    set used [expr {$used + [area_um2 $slice $master]}]
  }
}
set core [$slice getCoreArea]
set now_pct [expr {100.0 * $used / ([um $slice [$core dx]] * [um $slice [$core dy]])}]
puts [format "targets: slice utilization now %.1f%%, without fill" $now_pct]
lappend lines [format "slice utilization now: %.1f%%" $now_pct]

# Count SLVT in each level and in the whole block, the slice eight times
lassign [cell_mix $slice] slice_cells slice_slvt
set top [open_block $top_file]
lassign [cell_mix $top] top_cells top_slvt
set slice_copies 0
set slice_masters {}
foreach inst [$top getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mca_slice"} {
    incr slice_copies
    lappend slice_masters $inst
  }
}
if {$slice_copies != 8} {
  verdict "slice copies" 0 "$slice_copies instances of mca_slice in the top, 8 planned"
}
set all_cells [expr {$top_cells + $slice_copies * $slice_cells}]
set all_slvt [expr {$top_slvt + $slice_copies * $slice_slvt}]
foreach {level cells slvt} [list slice $slice_cells $slice_slvt top $top_cells $top_slvt \
    "whole block" $all_cells $all_slvt] {
  set pct [expr {100.0 * $slvt / $cells}]
  verdict "SLVT share $level" [expr {$pct <= $slvt_limit}] \
    [format "%.1f%%, %d of %d cells, %.0f%% allowed" $pct $slvt $cells $slvt_limit]
}

# Measure the channels between the slices of the top. Two slices are neighbours
# across a channel when their outlines face each other with no slice between.
set boxes {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slice_masters] {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels 0
set widest 0.0
set widest_pair ""
foreach first $boxes {
  lassign $first name x0 y0 x1 y1
  foreach second $boxes {
    lassign $second other u0 v0 u1 v1
    if {$name eq $other} {
      continue
    }
    set gap ""
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0} {
      set gap [um $top [expr {$u0 - $x1}]]
      set lower [expr {max($y0, $v0)}]
      set upper [expr {min($y1, $v1)}]
      set between_axis x
    } elseif {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0} {
      set gap [um $top [expr {$v0 - $y1}]]
      set lower [expr {max($x0, $u0)}]
      set upper [expr {min($x1, $u1)}]
      set between_axis y
    }
    if {$gap eq ""} {
      continue
    }

    # Skip a pair with another slice reaching into the channel
    set blocked 0
    foreach third $boxes {
      lassign $third between w0 z0 w1 z1
      if {$between in [list $name $other]} {
        continue
      }
      if {$between_axis eq "x" && $w1 > $x1 && $w0 < $u0 && $z0 < $upper && $z1 > $lower} {
        set blocked 1
      }
      if {$between_axis eq "y" && $z1 > $y1 && $z0 < $v0 && $w0 < $upper && $w1 > $lower} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    puts [format "targets: channel %s to %s %.3f um" $name $other $gap]
    lappend lines [format "channel %s %s: %.3f um" $name $other $gap]
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "$name to $other"
    }
  }
}
verdict "channels" [expr {$channels > 0 && $widest <= $channel_limit + 1e-6}] \
  [format "%d channels, widest %.3f um (%s), %.0f um allowed" $channels $widest $widest_pair $channel_limit]

# Write the report
file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output [join $lines "\n"]
close $output
puts "targets: wrote $report_file"
if {$failures > 0} {
  puts "targets: FAIL, $failures items miss their targets"
  exit 1
}
puts "targets: PASS, every target is met"
