# Slice timing ECO, second round

set eco_stage eco_2
set eco_source eco
set eco_parasitics eco.spef
source [file join [file dirname [info script]] eco.tcl]
