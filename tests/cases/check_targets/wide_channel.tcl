# Placed top with a channel wider than allowed

# Move the third column of slices 12 um east, which widens the channel
# between the second and third columns to about 17 um
read_db $::env(STAGE_DIR)/detail_place.odb
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 12.0]
foreach name {u_slice_2 u_slice_6} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
}
write_db $::env(CASE_DB)
