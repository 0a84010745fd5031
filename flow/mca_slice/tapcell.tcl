# Slice well taps

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage floorplan layout_only

# Place taps and end caps, keeping the rows cut round the banks
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_pin_side \
  -halo_width_y $macro_halo_other

save_stage tapcell
