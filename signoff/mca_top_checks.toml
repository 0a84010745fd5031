# Multicast arbiter top: checks shared by release 1.0 and the release 1.1 ECO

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

# Reserved field of the free-slot return
[[allow]]
what = "constant_output"
names = ["free_data[40]", "free_data[41]", "free_data[42]", "free_data[43]", "free_data[44]", "free_data[45]"]
reason = "bits 45 to 40 of free_data are a reserved field that the interface drives with 0 for both kinds"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[power]
workload = "test=workload"
# Bump sites on the M9 straps under 16 um pads, 50 um apart for each rail,
# as written by flow/mca_top/bumps.tcl (make bumps-top)
sources.VDD = [["M9", 29.665, 33.560], ["M9", 29.665, 38.560], ["M9", 29.665, 43.560], ["M9", 23.415, 33.560], ["M9", 23.415, 38.560], ["M9", 23.415, 43.560], ["M9", 17.165, 33.560], ["M9", 17.165, 38.560], ["M9", 17.165, 43.560], ["M9", 29.665, 83.560], ["M9", 29.665, 88.560], ["M9", 29.665, 93.560], ["M9", 23.415, 83.560], ["M9", 23.415, 88.560], ["M9", 23.415, 93.560], ["M9", 17.165, 83.560], ["M9", 17.165, 88.560], ["M9", 17.165, 93.560], ["M9", 29.665, 133.560], ["M9", 29.665, 138.560], ["M9", 29.665, 143.560], ["M9", 23.415, 133.560], ["M9", 23.415, 138.560], ["M9", 23.415, 143.560], ["M9", 17.165, 133.560], ["M9", 17.165, 138.560], ["M9", 17.165, 143.560], ["M9", 79.665, 33.560], ["M9", 79.665, 38.560], ["M9", 79.665, 43.560], ["M9", 73.415, 33.560], ["M9", 73.415, 38.560], ["M9", 73.415, 43.560], ["M9", 67.165, 33.560], ["M9", 67.165, 38.560], ["M9", 67.165, 43.560], ["M9", 79.665, 83.560], ["M9", 79.665, 88.560], ["M9", 79.665, 93.560], ["M9", 73.415, 83.560], ["M9", 73.415, 88.560], ["M9", 73.415, 93.560], ["M9", 67.165, 83.560], ["M9", 67.165, 88.560], ["M9", 67.165, 93.560], ["M9", 79.665, 133.560], ["M9", 79.665, 138.560], ["M9", 79.665, 143.560], ["M9", 73.415, 133.560], ["M9", 73.415, 138.560], ["M9", 73.415, 143.560], ["M9", 67.165, 133.560], ["M9", 67.165, 138.560], ["M9", 67.165, 143.560], ["M9", 129.665, 33.560], ["M9", 129.665, 38.560], ["M9", 129.665, 43.560], ["M9", 123.415, 33.560], ["M9", 123.415, 38.560], ["M9", 123.415, 43.560], ["M9", 117.165, 33.560], ["M9", 117.165, 38.560], ["M9", 117.165, 43.560], ["M9", 129.665, 83.560], ["M9", 129.665, 88.560], ["M9", 129.665, 93.560], ["M9", 123.415, 83.560], ["M9", 123.415, 88.560], ["M9", 123.415, 93.560], ["M9", 117.165, 83.560], ["M9", 117.165, 88.560], ["M9", 117.165, 93.560], ["M9", 129.665, 133.560], ["M9", 129.665, 138.560], ["M9", 129.665, 143.560], ["M9", 123.415, 133.560], ["M9", 123.415, 138.560], ["M9", 123.415, 143.560], ["M9", 117.165, 133.560], ["M9", 117.165, 138.560], ["M9", 117.165, 143.560], ["M9", 179.665, 33.560], ["M9", 179.665, 38.560], ["M9", 179.665, 43.560], ["M9", 173.415, 33.560], ["M9", 173.415, 38.560], ["M9", 173.415, 43.560], ["M9", 167.165, 33.560], ["M9", 167.165, 38.560], ["M9", 167.165, 43.560], ["M9", 179.665, 83.560], ["M9", 179.665, 88.560], ["M9", 179.665, 93.560], ["M9", 173.415, 83.560], ["M9", 173.415, 88.560], ["M9", 173.415, 93.560], ["M9", 167.165, 83.560], ["M9", 167.165, 88.560], ["M9", 167.165, 93.560], ["M9", 179.665, 133.560], ["M9", 179.665, 138.560], ["M9", 179.665, 143.560], ["M9", 173.415, 133.560], ["M9", 173.415, 138.560], ["M9", 173.415, 143.560], ["M9", 167.165, 133.560], ["M9", 167.165, 138.560], ["M9", 167.165, 143.560], ["M9", 229.665, 33.560], ["M9", 229.665, 38.560], ["M9", 229.665, 43.560], ["M9", 223.415, 33.560], ["M9", 223.415, 38.560], ["M9", 223.415, 43.560], ["M9", 217.165, 33.560], ["M9", 217.165, 38.560], ["M9", 217.165, 43.560], ["M9", 229.665, 83.560], ["M9", 229.665, 88.560], ["M9", 229.665, 93.560], ["M9", 223.415, 83.560], ["M9", 223.415, 88.560], ["M9", 223.415, 93.560], ["M9", 217.165, 83.560], ["M9", 217.165, 88.560], ["M9", 217.165, 93.560], ["M9", 229.665, 133.560], ["M9", 229.665, 138.560], ["M9", 229.665, 143.560], ["M9", 223.415, 133.560], ["M9", 223.415, 138.560], ["M9", 223.415, 143.560], ["M9", 217.165, 133.560], ["M9", 217.165, 138.560], ["M9", 217.165, 143.560], ["M9", 279.665, 33.560], ["M9", 279.665, 38.560], ["M9", 279.665, 43.560], ["M9", 273.415, 33.560], ["M9", 273.415, 38.560], ["M9", 273.415, 43.560], ["M9", 267.165, 33.560], ["M9", 267.165, 38.560], ["M9", 267.165, 43.560], ["M9", 279.665, 83.560], ["M9", 279.665, 88.560], ["M9", 279.665, 93.560], ["M9", 273.415, 83.560], ["M9", 273.415, 88.560], ["M9", 273.415, 93.560], ["M9", 267.165, 83.560], ["M9", 267.165, 88.560], ["M9", 267.165, 93.560], ["M9", 279.665, 133.560], ["M9", 279.665, 138.560], ["M9", 279.665, 143.560], ["M9", 273.415, 133.560], ["M9", 273.415, 138.560], ["M9", 273.415, 143.560], ["M9", 267.165, 133.560], ["M9", 267.165, 138.560], ["M9", 267.165, 143.560], ["M9", 329.665, 33.560], ["M9", 329.665, 38.560], ["M9", 329.665, 43.560], ["M9", 323.415, 33.560], ["M9", 323.415, 38.560], ["M9", 323.415, 43.560], ["M9", 317.165, 33.560], ["M9", 317.165, 38.560], ["M9", 317.165, 43.560], ["M9", 329.665, 83.560], ["M9", 329.665, 88.560], ["M9", 329.665, 93.560], ["M9", 323.415, 83.560], ["M9", 323.415, 88.560], ["M9", 323.415, 93.560], ["M9", 317.165, 83.560], ["M9", 317.165, 88.560], ["M9", 317.165, 93.560], ["M9", 329.665, 133.560], ["M9", 329.665, 138.560], ["M9", 329.665, 143.560], ["M9", 323.415, 133.560], ["M9", 323.415, 138.560], ["M9", 323.415, 143.560], ["M9", 317.165, 133.560], ["M9", 317.165, 138.560], ["M9", 317.165, 143.560], ["M9", 379.665, 33.560], ["M9", 379.665, 38.560], ["M9", 379.665, 43.560], ["M9", 373.415, 33.560], ["M9", 373.415, 38.560], ["M9", 373.415, 43.560], ["M9", 367.165, 33.560], ["M9", 367.165, 38.560], ["M9", 367.165, 43.560], ["M9", 379.665, 83.560], ["M9", 379.665, 88.560], ["M9", 379.665, 93.560], ["M9", 373.415, 83.560], ["M9", 373.415, 88.560], ["M9", 373.415, 93.560], ["M9", 367.165, 83.560], ["M9", 367.165, 88.560], ["M9", 367.165, 93.560], ["M9", 379.665, 133.560], ["M9", 379.665, 138.560], ["M9", 379.665, 143.560], ["M9", 373.415, 133.560], ["M9", 373.415, 138.560], ["M9", 373.415, 143.560], ["M9", 367.165, 133.560], ["M9", 367.165, 138.560], ["M9", 367.165, 143.560], ["M9", 429.665, 33.560], ["M9", 429.665, 38.560], ["M9", 429.665, 43.560], ["M9", 423.415, 33.560], ["M9", 423.415, 38.560], ["M9", 423.415, 43.560], ["M9", 417.165, 33.560], ["M9", 417.165, 38.560], ["M9", 417.165, 43.560], ["M9", 429.665, 83.560], ["M9", 429.665, 88.560], ["M9", 429.665, 93.560], ["M9", 423.415, 83.560], ["M9", 423.415, 88.560], ["M9", 423.415, 93.560], ["M9", 417.165, 83.560], ["M9", 417.165, 88.560], ["M9", 417.165, 93.560], ["M9", 429.665, 133.560], ["M9", 429.665, 138.560], ["M9", 429.665, 143.560], ["M9", 423.415, 133.560], ["M9", 423.415, 138.560], ["M9", 423.415, 143.560], ["M9", 417.165, 133.560], ["M9", 417.165, 138.560], ["M9", 417.165, 143.560], ["M9", 479.665, 33.560], ["M9", 479.665, 38.560], ["M9", 479.665, 43.560], ["M9", 473.415, 33.560], ["M9", 473.415, 38.560], ["M9", 473.415, 43.560], ["M9", 467.165, 33.560], ["M9", 467.165, 38.560], ["M9", 467.165, 43.560], ["M9", 479.665, 83.560], ["M9", 479.665, 88.560], ["M9", 479.665, 93.560], ["M9", 473.415, 83.560], ["M9", 473.415, 88.560], ["M9", 473.415, 93.560], ["M9", 467.165, 83.560], ["M9", 467.165, 88.560], ["M9", 467.165, 93.560], ["M9", 479.665, 133.560], ["M9", 479.665, 138.560], ["M9", 479.665, 143.560], ["M9", 473.415, 133.560], ["M9", 473.415, 138.560], ["M9", 473.415, 143.560], ["M9", 467.165, 133.560], ["M9", 467.165, 138.560], ["M9", 467.165, 143.560], ["M9", 529.665, 33.560], ["M9", 529.665, 38.560], ["M9", 529.665, 43.560], ["M9", 523.415, 33.560], ["M9", 523.415, 38.560], ["M9", 523.415, 43.560], ["M9", 517.165, 33.560], ["M9", 517.165, 38.560], ["M9", 517.165, 43.560], ["M9", 529.665, 83.560], ["M9", 529.665, 88.560], ["M9", 529.665, 93.560], ["M9", 523.415, 83.560], ["M9", 523.415, 88.560], ["M9", 523.415, 93.560], ["M9", 517.165, 83.560], ["M9", 517.165, 88.560], ["M9", 517.165, 93.560], ["M9", 529.665, 133.560], ["M9", 529.665, 138.560], ["M9", 529.665, 143.560], ["M9", 523.415, 133.560], ["M9", 523.415, 138.560], ["M9", 523.415, 143.560], ["M9", 517.165, 133.560], ["M9", 517.165, 138.560], ["M9", 517.165, 143.560], ["M9", 579.665, 33.560], ["M9", 579.665, 38.560], ["M9", 579.665, 43.560], ["M9", 573.415, 33.560], ["M9", 573.415, 38.560], ["M9", 573.415, 43.560], ["M9", 567.165, 33.560], ["M9", 567.165, 38.560], ["M9", 567.165, 43.560], ["M9", 579.665, 83.560], ["M9", 579.665, 88.560], ["M9", 579.665, 93.560], ["M9", 573.415, 83.560], ["M9", 573.415, 88.560], ["M9", 573.415, 93.560], ["M9", 567.165, 83.560], ["M9", 567.165, 88.560], ["M9", 567.165, 93.560], ["M9", 579.665, 133.560], ["M9", 579.665, 138.560], ["M9", 579.665, 143.560], ["M9", 573.415, 133.560], ["M9", 573.415, 138.560], ["M9", 573.415, 143.560], ["M9", 567.165, 133.560], ["M9", 567.165, 138.560], ["M9", 567.165, 143.560], ["M9", 629.665, 33.560], ["M9", 629.665, 38.560], ["M9", 629.665, 43.560], ["M9", 623.415, 33.560], ["M9", 623.415, 38.560], ["M9", 623.415, 43.560], ["M9", 617.165, 33.560], ["M9", 617.165, 38.560], ["M9", 617.165, 43.560], ["M9", 629.665, 83.560], ["M9", 629.665, 88.560], ["M9", 629.665, 93.560], ["M9", 623.415, 83.560], ["M9", 623.415, 88.560], ["M9", 623.415, 93.560], ["M9", 617.165, 83.560], ["M9", 617.165, 88.560], ["M9", 617.165, 93.560], ["M9", 629.665, 133.560], ["M9", 629.665, 138.560], ["M9", 629.665, 143.560], ["M9", 623.415, 133.560], ["M9", 623.415, 138.560], ["M9", 623.415, 143.560], ["M9", 617.165, 133.560], ["M9", 617.165, 138.560], ["M9", 617.165, 143.560]]
sources.VSS = [["M9", 57.790, 33.560], ["M9", 57.790, 38.560], ["M9", 57.790, 43.560], ["M9", 51.540, 33.560], ["M9", 51.540, 38.560], ["M9", 51.540, 43.560], ["M9", 45.290, 33.560], ["M9", 45.290, 38.560], ["M9", 45.290, 43.560], ["M9", 57.790, 83.560], ["M9", 57.790, 88.560], ["M9", 57.790, 93.560], ["M9", 51.540, 83.560], ["M9", 51.540, 88.560], ["M9", 51.540, 93.560], ["M9", 45.290, 83.560], ["M9", 45.290, 88.560], ["M9", 45.290, 93.560], ["M9", 57.790, 133.560], ["M9", 57.790, 138.560], ["M9", 57.790, 143.560], ["M9", 51.540, 133.560], ["M9", 51.540, 138.560], ["M9", 51.540, 143.560], ["M9", 45.290, 133.560], ["M9", 45.290, 138.560], ["M9", 45.290, 143.560], ["M9", 107.790, 33.560], ["M9", 107.790, 38.560], ["M9", 107.790, 43.560], ["M9", 101.540, 33.560], ["M9", 101.540, 38.560], ["M9", 101.540, 43.560], ["M9", 95.290, 33.560], ["M9", 95.290, 38.560], ["M9", 95.290, 43.560], ["M9", 107.790, 83.560], ["M9", 107.790, 88.560], ["M9", 107.790, 93.560], ["M9", 101.540, 83.560], ["M9", 101.540, 88.560], ["M9", 101.540, 93.560], ["M9", 95.290, 83.560], ["M9", 95.290, 88.560], ["M9", 95.290, 93.560], ["M9", 107.790, 133.560], ["M9", 107.790, 138.560], ["M9", 107.790, 143.560], ["M9", 101.540, 133.560], ["M9", 101.540, 138.560], ["M9", 101.540, 143.560], ["M9", 95.290, 133.560], ["M9", 95.290, 138.560], ["M9", 95.290, 143.560], ["M9", 157.790, 33.560], ["M9", 157.790, 38.560], ["M9", 157.790, 43.560], ["M9", 151.540, 33.560], ["M9", 151.540, 38.560], ["M9", 151.540, 43.560], ["M9", 145.290, 33.560], ["M9", 145.290, 38.560], ["M9", 145.290, 43.560], ["M9", 157.790, 83.560], ["M9", 157.790, 88.560], ["M9", 157.790, 93.560], ["M9", 151.540, 83.560], ["M9", 151.540, 88.560], ["M9", 151.540, 93.560], ["M9", 145.290, 83.560], ["M9", 145.290, 88.560], ["M9", 145.290, 93.560], ["M9", 157.790, 133.560], ["M9", 157.790, 138.560], ["M9", 157.790, 143.560], ["M9", 151.540, 133.560], ["M9", 151.540, 138.560], ["M9", 151.540, 143.560], ["M9", 145.290, 133.560], ["M9", 145.290, 138.560], ["M9", 145.290, 143.560], ["M9", 207.790, 33.560], ["M9", 207.790, 38.560], ["M9", 207.790, 43.560], ["M9", 201.540, 33.560], ["M9", 201.540, 38.560], ["M9", 201.540, 43.560], ["M9", 195.290, 33.560], ["M9", 195.290, 38.560], ["M9", 195.290, 43.560], ["M9", 207.790, 83.560], ["M9", 207.790, 88.560], ["M9", 207.790, 93.560], ["M9", 201.540, 83.560], ["M9", 201.540, 88.560], ["M9", 201.540, 93.560], ["M9", 195.290, 83.560], ["M9", 195.290, 88.560], ["M9", 195.290, 93.560], ["M9", 207.790, 133.560], ["M9", 207.790, 138.560], ["M9", 207.790, 143.560], ["M9", 201.540, 133.560], ["M9", 201.540, 138.560], ["M9", 201.540, 143.560], ["M9", 195.290, 133.560], ["M9", 195.290, 138.560], ["M9", 195.290, 143.560], ["M9", 257.790, 33.560], ["M9", 257.790, 38.560], ["M9", 257.790, 43.560], ["M9", 251.540, 33.560], ["M9", 251.540, 38.560], ["M9", 251.540, 43.560], ["M9", 245.290, 33.560], ["M9", 245.290, 38.560], ["M9", 245.290, 43.560], ["M9", 257.790, 83.560], ["M9", 257.790, 88.560], ["M9", 257.790, 93.560], ["M9", 251.540, 83.560], ["M9", 251.540, 88.560], ["M9", 251.540, 93.560], ["M9", 245.290, 83.560], ["M9", 245.290, 88.560], ["M9", 245.290, 93.560], ["M9", 257.790, 133.560], ["M9", 257.790, 138.560], ["M9", 257.790, 143.560], ["M9", 251.540, 133.560], ["M9", 251.540, 138.560], ["M9", 251.540, 143.560], ["M9", 245.290, 133.560], ["M9", 245.290, 138.560], ["M9", 245.290, 143.560], ["M9", 307.790, 33.560], ["M9", 307.790, 38.560], ["M9", 307.790, 43.560], ["M9", 301.540, 33.560], ["M9", 301.540, 38.560], ["M9", 301.540, 43.560], ["M9", 295.290, 33.560], ["M9", 295.290, 38.560], ["M9", 295.290, 43.560], ["M9", 307.790, 83.560], ["M9", 307.790, 88.560], ["M9", 307.790, 93.560], ["M9", 301.540, 83.560], ["M9", 301.540, 88.560], ["M9", 301.540, 93.560], ["M9", 295.290, 83.560], ["M9", 295.290, 88.560], ["M9", 295.290, 93.560], ["M9", 307.790, 133.560], ["M9", 307.790, 138.560], ["M9", 307.790, 143.560], ["M9", 301.540, 133.560], ["M9", 301.540, 138.560], ["M9", 301.540, 143.560], ["M9", 295.290, 133.560], ["M9", 295.290, 138.560], ["M9", 295.290, 143.560], ["M9", 357.790, 33.560], ["M9", 357.790, 38.560], ["M9", 357.790, 43.560], ["M9", 351.540, 33.560], ["M9", 351.540, 38.560], ["M9", 351.540, 43.560], ["M9", 345.290, 33.560], ["M9", 345.290, 38.560], ["M9", 345.290, 43.560], ["M9", 357.790, 83.560], ["M9", 357.790, 88.560], ["M9", 357.790, 93.560], ["M9", 351.540, 83.560], ["M9", 351.540, 88.560], ["M9", 351.540, 93.560], ["M9", 345.290, 83.560], ["M9", 345.290, 88.560], ["M9", 345.290, 93.560], ["M9", 357.790, 133.560], ["M9", 357.790, 138.560], ["M9", 357.790, 143.560], ["M9", 351.540, 133.560], ["M9", 351.540, 138.560], ["M9", 351.540, 143.560], ["M9", 345.290, 133.560], ["M9", 345.290, 138.560], ["M9", 345.290, 143.560], ["M9", 407.790, 33.560], ["M9", 407.790, 38.560], ["M9", 407.790, 43.560], ["M9", 401.540, 33.560], ["M9", 401.540, 38.560], ["M9", 401.540, 43.560], ["M9", 395.290, 33.560], ["M9", 395.290, 38.560], ["M9", 395.290, 43.560], ["M9", 407.790, 83.560], ["M9", 407.790, 88.560], ["M9", 407.790, 93.560], ["M9", 401.540, 83.560], ["M9", 401.540, 88.560], ["M9", 401.540, 93.560], ["M9", 395.290, 83.560], ["M9", 395.290, 88.560], ["M9", 395.290, 93.560], ["M9", 407.790, 133.560], ["M9", 407.790, 138.560], ["M9", 407.790, 143.560], ["M9", 401.540, 133.560], ["M9", 401.540, 138.560], ["M9", 401.540, 143.560], ["M9", 395.290, 133.560], ["M9", 395.290, 138.560], ["M9", 395.290, 143.560], ["M9", 457.790, 33.560], ["M9", 457.790, 38.560], ["M9", 457.790, 43.560], ["M9", 451.540, 33.560], ["M9", 451.540, 38.560], ["M9", 451.540, 43.560], ["M9", 445.290, 33.560], ["M9", 445.290, 38.560], ["M9", 445.290, 43.560], ["M9", 457.790, 83.560], ["M9", 457.790, 88.560], ["M9", 457.790, 93.560], ["M9", 451.540, 83.560], ["M9", 451.540, 88.560], ["M9", 451.540, 93.560], ["M9", 445.290, 83.560], ["M9", 445.290, 88.560], ["M9", 445.290, 93.560], ["M9", 457.790, 133.560], ["M9", 457.790, 138.560], ["M9", 457.790, 143.560], ["M9", 451.540, 133.560], ["M9", 451.540, 138.560], ["M9", 451.540, 143.560], ["M9", 445.290, 133.560], ["M9", 445.290, 138.560], ["M9", 445.290, 143.560], ["M9", 507.790, 33.560], ["M9", 507.790, 38.560], ["M9", 507.790, 43.560], ["M9", 501.540, 33.560], ["M9", 501.540, 38.560], ["M9", 501.540, 43.560], ["M9", 495.290, 33.560], ["M9", 495.290, 38.560], ["M9", 495.290, 43.560], ["M9", 507.790, 83.560], ["M9", 507.790, 88.560], ["M9", 507.790, 93.560], ["M9", 501.540, 83.560], ["M9", 501.540, 88.560], ["M9", 501.540, 93.560], ["M9", 495.290, 83.560], ["M9", 495.290, 88.560], ["M9", 495.290, 93.560], ["M9", 507.790, 133.560], ["M9", 507.790, 138.560], ["M9", 507.790, 143.560], ["M9", 501.540, 133.560], ["M9", 501.540, 138.560], ["M9", 501.540, 143.560], ["M9", 495.290, 133.560], ["M9", 495.290, 138.560], ["M9", 495.290, 143.560], ["M9", 557.790, 33.560], ["M9", 557.790, 38.560], ["M9", 557.790, 43.560], ["M9", 551.540, 33.560], ["M9", 551.540, 38.560], ["M9", 551.540, 43.560], ["M9", 545.290, 33.560], ["M9", 545.290, 38.560], ["M9", 545.290, 43.560], ["M9", 557.790, 83.560], ["M9", 557.790, 88.560], ["M9", 557.790, 93.560], ["M9", 551.540, 83.560], ["M9", 551.540, 88.560], ["M9", 551.540, 93.560], ["M9", 545.290, 83.560], ["M9", 545.290, 88.560], ["M9", 545.290, 93.560], ["M9", 557.790, 133.560], ["M9", 557.790, 138.560], ["M9", 557.790, 143.560], ["M9", 551.540, 133.560], ["M9", 551.540, 138.560], ["M9", 551.540, 143.560], ["M9", 545.290, 133.560], ["M9", 545.290, 138.560], ["M9", 545.290, 143.560], ["M9", 607.790, 33.560], ["M9", 607.790, 38.560], ["M9", 607.790, 43.560], ["M9", 601.540, 33.560], ["M9", 601.540, 38.560], ["M9", 601.540, 43.560], ["M9", 595.290, 33.560], ["M9", 595.290, 38.560], ["M9", 595.290, 43.560], ["M9", 607.790, 83.560], ["M9", 607.790, 88.560], ["M9", 607.790, 93.560], ["M9", 601.540, 83.560], ["M9", 601.540, 88.560], ["M9", 601.540, 93.560], ["M9", 595.290, 83.560], ["M9", 595.290, 88.560], ["M9", 595.290, 93.560], ["M9", 607.790, 133.560], ["M9", 607.790, 138.560], ["M9", 607.790, 143.560], ["M9", 601.540, 133.560], ["M9", 601.540, 138.560], ["M9", 601.540, 143.560], ["M9", 595.290, 133.560], ["M9", 595.290, 138.560], ["M9", 595.290, 143.560], ["M9", 657.790, 33.560], ["M9", 657.790, 38.560], ["M9", 657.790, 43.560], ["M9", 651.540, 33.560], ["M9", 651.540, 38.560], ["M9", 651.540, 43.560], ["M9", 645.290, 33.560], ["M9", 645.290, 38.560], ["M9", 645.290, 43.560], ["M9", 657.790, 83.560], ["M9", 657.790, 88.560], ["M9", 657.790, 93.560], ["M9", 651.540, 83.560], ["M9", 651.540, 88.560], ["M9", 651.540, 93.560], ["M9", 645.290, 83.560], ["M9", 645.290, 88.560], ["M9", 645.290, 93.560], ["M9", 657.790, 133.560], ["M9", 657.790, 138.560], ["M9", 657.790, 143.560], ["M9", 651.540, 133.560], ["M9", 651.540, 138.560], ["M9", 651.540, 143.560], ["M9", 645.290, 133.560], ["M9", 645.290, 138.560], ["M9", 645.290, 143.560]]
