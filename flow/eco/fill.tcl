# ECO fill

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. $::env(ECO_LEVEL) settings.tcl]
source [file join [file dirname [info script]] patch.tcl]
load_stage $::env(ECO_FILL_SOURCE) layout_only
set block [ord::get_db_block]

# Free the release's cells again
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Put back the release's fill where no new cell stands, and fill the rest
set dropped [restore_fill $block $stage_dir/release_fill.tcl $fill_cells]
check_placement -verbose
global_connect
set file [open $stage_dir/reports/fill_removed.txt w]
puts $file [join [lsort $dropped] "\n"]
close $file

# Save under the name that the release's finish step reads
save_stage eco_slew
