# Multicast arbiter slice: targets of the specification

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 5.0

# Core and MAC clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.01, 0.04]

# Both clocks shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Slice outline at RTL freeze: 154.008 x 78.570 um, 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12101
