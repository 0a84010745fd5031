# Slice floorplan and scan settings

# Outline
set core_utilization 0.50
set core_aspect 2.0
set core_margin 1.08
set site_name asap7sc7p5t

# Macro keep-outs in um: the pin side faces the logic and holds the escape
# routes and the hold buffers of about 75 inputs a bank
set macro_halo_pin_side 5.0
set macro_halo_other 2.0

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M6

# Placement
set place_density 0.70

# Scan chains by clock: chains 0 to 3 on clk, chain 4 on mac_clk
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 mac_clk}
