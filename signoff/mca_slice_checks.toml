# Multicast arbiter slice: checks shared by release 1.0 and the release 1.1 ECO

# Store banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/mca_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mca_slice_shift.sdc"]

# Broadcast from the column registers of the top
[[timing.port]]
name = ["bc_*", "seg_sel*"]
modes = ["func"]
input_ns = [0.0, 0.6]

# Segment report and corrector events to the column registers of the top
[[timing.port]]
name = ["seg_done*", "ecc_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# Egress copy, the top's budget plus the port strip and the clock skew
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Credit return, the top's budget plus the port strip and the clock skew
[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.79]

# Scan pins while the core runs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.775]
output_ns = [0.0, 0.775]

# Ports through the port strip in scan shift
[[timing.port]]
name = ["egr_*", "crd_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.15]
output_ns = [0.0, 5.15]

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

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mac_rst_n"]
to = ["u_core_reset_sync.stage1", "u_mac_reset_sync.stage1"]
reason = "each reset is asynchronous at its pin and enters the two-stage reset synchronizer of its own clock"

# Resets into the other clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "mac_rst_n"]
to = ["u_core_reset_mac_sync.stage1", "u_mac_reset_core_sync.stage1"]
reason = "each reset also enters a two-stage reset synchronizer of the other clock, because either reset clears the credit state on both sides of the credit return crossing"

# Credit return crossing
[[crossing]]
scheme = "synchroniser"
from = ["port*.u_credit_fifo.write_pointer"]
reason = "the Gray write pointer of each credit FIFO changes one bit a write and enters a two-stage synchronizer in clk"

[[crossing]]
scheme = "qualified"
from = ["port*.u_credit_fifo.slot*.entry_data"]
reason = "a credit FIFO word is held from its write until the read side has seen the synchronized write pointer pass it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[power]
workload = "test=workload"
