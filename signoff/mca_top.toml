# Multicast arbiter top sign-off

include = "signoff/mca_top.limits.toml"
design = "design.json"

# Views of the hardened slice; an early run can name others with -D slice_views=FOLDER
[vars]
slice_views = "build/mca_slice/abstract"

[files]
synth = "build/mca_top/synth.v"
odb = "build/mca_top/final.odb"
gds = "build/mca_top/final.gds"

# Hardened slice, placed eight times
[[macro]]
name = "mca_slice"
lef = "$slice_views/mca_slice.lef"
gds = "build/mca_slice/final.gds"
lib = { slow = "$slice_views/mca_slice_slow.lib", typical = "$slice_views/mca_slice_typical.lib", fast = "$slice_views/mca_slice_fast.lib" }

# Store banks inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/mca_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mca_top_shift.sdc"]

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "the core reset is asynchronous at its pin and enters the top's own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "mac_rst_n"]
to = ["u_slice_*.rst_n", "u_slice_*.mac_rst_n"]
reason = "each slice synchronizes both raw resets in both of its clocks, which the slice's own crossings check verifies"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[power]
workload = "test=workload"
