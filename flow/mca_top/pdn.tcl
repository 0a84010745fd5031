# Top power grid

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage tapcell
set block [ord::get_db_block]
set slices [find_slices]

# Connect the supply pins of every cell and slice
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the outline back from the floorplan
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set north_box [[lindex $slices 0] getBBox]
set south_box [[lindex $slices 4] getBBox]
set north_bottom [ord::dbu_to_microns [$north_box yMin]]
set north_top [ord::dbu_to_microns [$north_box yMax]]
set south_bottom [ord::dbu_to_microns [$south_box yMin]]
set south_top [ord::dbu_to_microns [$south_box yMax]]
set slice_height [expr {$north_top - $north_bottom}]
set west_end [expr {[ord::dbu_to_microns [$north_box xMin]] - $slice_halo_x}]
set column_pitch [ord::dbu_to_microns [expr {[[[lindex $slices 1] getBBox] xMin] - [$north_box xMin]}]]
set channel [expr {$column_pitch - [ord::dbu_to_microns [$north_box getDX]]}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Draw rails on M1 and M2 in every row
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Put M5 straps only in the west region and in the channels, where no slice
# pin needs the M5 track. The rails of the strips and of the spine reach them
# along the rows.
set west_pairs [expr {int(($west_end - $core_left - 0.6) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.6 \
  -number_of_straps $west_pairs
set channel_left [expr {$west_end + $slice_halo_x + [ord::dbu_to_microns [$north_box getDX]] + $slice_halo_x}]
set channel_free [expr {$channel - 2 * $slice_halo_x}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$channel_free - 0.6 - 0.24}] \
  -pitch $column_pitch -offset [expr {$channel_left + 0.3 - $core_left}] -number_of_straps 3

# Put M6 pairs in each strip and along the middle of the spine, and at a
# 5.4 um pitch beside the slices, where only the west region and the
# channels keep them
proc add_m6_pair {center} {
  global core_bottom
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 200 \
    -offset [expr {$center - 0.54 - $core_bottom}] -number_of_straps 1
}
add_m6_pair [expr {($core_bottom + $south_bottom - $slice_halo_y) / 2}]
add_m6_pair [expr {($south_top + $north_bottom) / 2}]
add_m6_pair [expr {($north_top + $slice_halo_y + $core_top) / 2}]
set band_pairs [expr {int($slice_height / 5.4)}]
foreach band_bottom [list $south_bottom $north_bottom] {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 \
    -offset [expr {$band_bottom + 1.2 - $core_bottom}] -number_of_straps $band_pairs
}

# Put M3 straps in the spine and the strips of each column, outside the
# channels, so that the rails there reach the M6 pairs within a few um. Fed
# only from the channels along the rails, the spine rows dropped over 20% in
# the middle of each column.
for {set column 0} {$column < 4} {incr column} {
  set column_left [ord::dbu_to_microns [[[lindex $slices $column] getBBox] xMin]]
  add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 5.310 -pitch 10.8 \
    -offset [expr {$column_left + 2.7 - $core_left}] -number_of_straps 14
}

# Run M7 straps over the whole die, across the slices' M6 supply pins. At a
# 10.8 um pitch, the own drop check read 33.9 mV from the bumps to the worst
# slice at the timer's default activity; at 5.4 um, 23.8 mV. Straps twice
# as wide at 10.8 um read 31.2 mV, so the cuts into the slices' pins bind,
# not the straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# Lay the M8 and M9 mesh, which the bumps feed
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 1.0

# Connect the layers. The LEF lets V6 cuts stand 34 nm apart, and the rule
# deck wants 45 nm, so the V6 and V7 arrays get a 78 nm cut pitch. V8 takes
# 114 nm, above its 97 nm minimum.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each slice's M6 supply pins to the M7 straps that cross it. The
# macro grid's halo keeps the core grid's straps off the slice. At the
# slices' own halo of 0.54 um, the M3 straps stopped short of the rail of
# the row next to each slice, which then drew its current along the rail
# from the channels, and the own drop check read 63 mV on that row (the
# timer's default activity); at 0.36 um the straps reach that rail.
set grid_halo_y 0.36
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $slice_halo_x $grid_halo_y $slice_halo_x $grid_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

save_stage pdn
