# Multicast arbiter slice sign-off, release 1.1 ECO

# The frozen exceptions and cell goals are generated from the plan
# (scripts/eco_plan_limits.py, make eco-plan-limits)
include = ["signoff/mca_slice.limits.toml", "signoff/mca_slice_checks.toml", "signoff/mca_slice_eco_plan.toml"]
design = "designs/mca_slice_eco.json"

# The patched synthesis, with the registers that synthesis leaves unnamed
# under the release's names (scripts/eco_register_names.py), since synthesis
# numbers them anew on each run
[files]
synth = "build/eco/mca_slice/synth_named.v"
odb = "build/eco/mca_slice/final.odb"
gds = "build/eco/mca_slice/final.gds"

# Release 1.0's routed slice, which the ECO keeps but for the patch. The new
# flops of the read path join the clock tree as sinks, and the corrector's
# cells of the release go, since its cones are copied whole from the patched
# synthesis. Fill is not counted.
[frozen]
start = "build/mca_slice/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the 21 read-path flops that carry each access's class and live bit to the corrector are new sinks of the clock tree; the release's corrector gates and buffers, whose registers now take their cones from the patched synthesis, are removed; no other cell of the release is moved or removed"
