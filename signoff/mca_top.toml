# Multicast arbiter top sign-off

include = ["signoff/mca_top.limits.toml", "signoff/mca_top_checks.toml"]
design = "design.json"

# The top holds eight slices of 41,500 cells each, and its layout checks take
# several times longer than a block's
patience = 3

# Views of the hardened slice; an early run can name others with -D slice_views=FOLDER
[vars]
slice_views = "build/mca_slice/views"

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
