# Slice ECO repair round on the patched database

# The release's timing ECO does the round. Its cells keep their masters and
# places, since the patch marked them do-not-touch.
set eco_stage eco_repair
set eco_source eco_patch
set eco_parasitics eco_patch.spef
source [file join [file dirname [info script]] .. mca_slice eco.tcl]
