# Multicast arbiter top sign-off, release 1.1 ECO

include = ["signoff/mca_top.limits.toml", "signoff/mca_top_checks.toml"]
design = "designs/mca_top_eco.json"

# The top holds eight slices of 41,500 cells each, and its layout checks take
# several times longer than a block's
patience = 3

# Views of the ECO slice; an early run can name others with -D slice_views=FOLDER
[vars]
slice_views = "build/eco/mca_slice/views"

[files]
synth = "build/eco/mca_top/synth.v"
odb = "build/eco/mca_top/final.odb"
gds = "build/eco/mca_top/final.gds"

# Hardened ECO slice, placed eight times
[[macro]]
name = "mca_slice"
lef = "$slice_views/mca_slice.lef"
gds = "build/eco/mca_slice/final.gds"
lib = { slow = "$slice_views/mca_slice_slow.lib", typical = "$slice_views/mca_slice_typical.lib", fast = "$slice_views/mca_slice_fast.lib" }

# Release 1.0's routed top, which the ECO keeps but for the read response
# register's new cone
[frozen]
start = "build/mca_top/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_11127_", "_11131_", "_11132_", "_11133_", "_11134_"]
reason = "the five gates of the read response register's old cone that the patch sweeps; placement counts a removed cell as a change"

# Bounds derived from the patch before the layout: 42 copied gates of the
# read response register's cone and up to 8 buffers, 5 gates of the old cone
# swept
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0
