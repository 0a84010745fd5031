# Multicast arbiter top: targets of the specification

kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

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

# Descriptor ingress, across the die from the buffer manager
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# Free-slot return and register read responses
[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Egress copy, to the adjacent egress schedulers
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Credit return on the MAC clock
[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.64]

# Scan pins while the core runs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
optional = true

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Sustained all-port multicast: four copies per slice in five cycles
[[goal]]
figure = "bench_copies_per_kcycle"
min = 800

# Descriptor acceptance to the first copy on an idle port with credit
[[goal]]
figure = "bench_first_copy_cycles"
max = 12
