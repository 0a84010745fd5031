# Multicast arbiter slice sign-off, release 1.1 ECO

include = ["signoff/mca_slice.limits.toml", "signoff/mca_slice_checks.toml"]
design = "designs/mca_slice_eco.json"

# The patched synthesis, with the registers that synthesis leaves unnamed
# under the release's names (scripts/eco_register_names.py), since synthesis
# numbers them anew on each run
[files]
synth = "build/eco/mca_slice/synth_named.v"
odb = "build/eco/mca_slice/final.odb"
gds = "build/eco/mca_slice/final.gds"

# Release 1.0's routed slice, which the ECO keeps but for the patch. The new
# flops of the read path join the clock tree as sinks. Fill is not counted.
[frozen]
start = "build/mca_slice/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_read_path.launch_class*", "u_read_path.read_class*", "u_read_path.read_live*",
  "u_read_path.restore_class*", "u_read_path.restore_live*", "u_read_path.correct_drop*"]
reason = "the 21 read-path flops that carry each access's class and live bit to the corrector are new sinks of the clock tree; no cell of the release is moved or removed"

# Bounds derived from the patch before the layout (scripts/eco_cones.py on
# the synthesized netlists, plan of run eco-slice-9): 196 new cells (21
# flops, 152 gates in front of 48 changed registers, 23 copied gates), up to
# 48 buffers for loads and repair, no cell of the release removed or moved
[[goal]]
figure = "cells_added"
max = 244

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
