# Slice flow settings

# Outline, frozen at RTL freeze from 50% utilization of release 1.0's
# synthesis at an aspect of 2:1. Later RTL keeps it, so the top's floorplan
# and the channels stay as they are.
set core_utilization 0.50
set die_width 154.008
set die_height 78.570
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

# Clock tree: SLVT buffers, wires estimated on M5, banks on a buffer of their own
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_bank_buffer BUFx16f_ASAP7_75t_SL
set clock_bank_levels 2
set clock_leaf_slew 40.0

# Wire estimate against extraction. On the first routed slice the extracted
# wire capacitance came to 1.15 times the estimate, and with 1.3 times the
# resistance as well the estimated hold and total setup slack matched the
# extracted ones.
set wire_capacitance_scale 1.15
set wire_resistance_scale 1.3

# Repair after the tree, in ps. The setup margin is kept for routing and the
# hold margin for the difference between flat and block timing.
set repair_max_fanout 32
set setup_margin 30
set hold_margin 10
set hold_buffer_percent 20
set hold_buffers {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}

# Global route: the share of each layer's tracks kept back. A first pass at
# 0.25 on every layer overflowed almost only horizontally, in the north band
# where the output queues fan out to the egress pins, while M6 was half used.
# M4 and M6 therefore give more tracks, and M2 keeps a reserve for pin access.
set route_layer_adjustment {M2 0.30 M3 0.25 M4 0.15 M5 0.25 M6 0.10}

# Detailed route and extraction. The cut resistances in ohms are those of the
# kit's wire estimate, since the technology LEF gives none.
set route_end_iteration 64
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# Fill, in every flavour, since the placer fills each threshold-voltage
# region with its own
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
