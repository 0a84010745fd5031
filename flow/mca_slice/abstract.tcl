# Slice abstract and timing view of one corner

source [file join [file dirname [info script]] .. common stage.tcl]

set source_stage $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_dir $stage_dir/abstract
file mkdir $view_dir

# Load the placed or finished slice with this corner's Liberty alone, because
# with several corners loaded every view gets the slow clock-to-output
read_db $stage_dir/$source_stage.odb
source $kit_dir/liberty_suppressions.tcl
define_corners $corner
foreach flavour $cell_flavours {
  set vt ${flavour}VT
  set lib $kit_dir/lib/NLDM
  read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty -corner $corner $kit_dir/lib/NLDM/$master.lib
}

# Read the constraints without the clock ports' driver, which write_timing_model
# would otherwise add to every arc
set ::writing_views 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl

# Estimate the wires from the stage that the view comes from
if {[file exists $stage_dir/$source_stage.spef.$corner]} {
  read_spef $stage_dir/$source_stage.spef.$corner
} else {
  estimate_parasitics -placement
}

# Write the timing view, and the abstract once
puts "abstract: timing view of $source_stage at $corner"
write_timing_model -library_name mca_slice_$corner -cell_name mca_slice $view_dir/mca_slice_$corner.lib
if {$corner eq "slow"} {
  puts "abstract: LEF of $source_stage"
  write_abstract_lef -bloat_occupied_layers $view_dir/mca_slice.lef
}
