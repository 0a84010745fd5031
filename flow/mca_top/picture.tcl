# Placed top picture

read_db $::env(STAGE_DIR)/detail_place.odb
set block [ord::get_db_block]

# Show cells, slices and pins, without the grid and the taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Color the broadcast stage, the fenced groups (west logic, spine columns)
# and the port buffers
set colors {west 0 spine_0 2 spine_1 3 spine_2 2 spine_3 3}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {[string match u_broadcast.* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 1
  } elseif {$group ne "NULL" && [dict exists $colors [$group getName]]} {
    gui::highlight_inst [$inst getName] [dict get $colors [$group getName]]
  } elseif {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
  }
}

# Save the whole die, about 2,400 pixels wide
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -resolution [expr {$width / 2400.0}] -area [list 0 0 $width $height] \
  [file normalize $::env(STAGE_DIR)/placed.png]
puts "picture: $::env(STAGE_DIR)/placed.png"
exit
