# Top detailed placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Legalize inside the fences. Buffers that repair left over a slice may travel
# a little over half its height, to the strip or the spine.
set slice_height [ord::dbu_to_microns [[[lindex [find_slices] 0] getMaster] getHeight]]
set displacement [list 30 [expr {int(ceil($slice_height / 2 + 3))}]]
adopt_into_fences
detailed_placement -max_displacement $displacement

# Repair the setup that legalization lost, then legalize the changes
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100
adopt_into_fences
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage detail_place
