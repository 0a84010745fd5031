# Top well taps

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_top_stage pins

# Place taps and end caps in the rows left round the slices
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $slice_halo_x \
  -halo_width_y $slice_halo_y

save_stage tapcell
