# Multicast arbiter slice sign-off

include = ["signoff/mca_slice.limits.toml", "signoff/mca_slice_checks.toml"]
design = "designs/mca_slice.json"

[files]
synth = "build/mca_slice/synth.v"
odb = "build/mca_slice/final.odb"
gds = "build/mca_slice/final.gds"
