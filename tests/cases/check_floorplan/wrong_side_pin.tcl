# Placed slice with an egress pin on the inner edge

# Move egr_data[0] from the outer (north) edge to the inner (south) edge
read_db $::env(STAGE_DIR)/detail_place.odb
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {egr_data[0]} -layer M5 -pin_size {0.024 0.240} -force_to_die_boundary \
  -location [list 10.012 [ord::dbu_to_microns [$die yMin]]]
write_db $::env(CASE_DB)
