# Top bump sites for the IR-drop sources

source [file join [file dirname [info script]] .. common stage.tcl]
read_db $stage_dir/pdn.odb
set block [ord::get_db_block]

# Set the bumps of each rail 50 um apart in both directions. VDD and VSS
# alternate along x, 25 um apart, in three rows about the middle of the die.
set pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2}]
set first_x [dict create VDD 25.0 VSS 50.0]

# Feed each bump on the M9 straps of its rail under the pad, at three points
# along each strap, since one point a bump overstates the drop on thin M9
set output [open $stage_dir/bumps.toml w]
puts $output "# Bump sites of mca_top on the M9 straps, from flow/mca_top/bumps.tcl"
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  set points {}
  set bumps 0
  for {set x [dict get $first_x $net_name]} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    foreach y [list [expr {$middle - $pitch}] $middle [expr {$middle + $pitch}]] {
      if {$y - $pad_size / 2 < 0 || $y + $pad_size / 2 > $die_height} {
        continue
      }
      set found 0
      foreach strap $straps {
        lassign $strap left bottom right top
        set center [expr {($left + $right) / 2}]
        if {abs($center - $x) > $pad_size / 2 || $bottom > $y - $pad_size / 2 || $top < $y + $pad_size / 2} {
          continue
        }
        foreach offset {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
        }
        incr found
      }
      if {$found == 0} {
        error "bumps: no $net_name strap under the pad at ($x $y)"
      }
      incr bumps
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps: $net_name has $bumps bumps and [llength $points] source points"
}
close $output
puts "bumps: wrote $stage_dir/bumps.toml"
