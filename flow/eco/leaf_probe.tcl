# Probe of the slice's thinnest hold path at FF after the ECO, run by hand
# on the release's and the ECO's routed slice (record: release 1.1, run
# release-3). It times the slice alone with its SDC and extracted SPEF, at
# the fast corner, and lists the sinks of the clock leaf that took the new
# flop u_read_path.launch_class[6]. It reports and judges nothing.
#
#   KIT_DIR=build/kit/asap7 STAGE_DIR=<scratch> SDC_FILE=sdc/mca_slice.sdc THREADS=2 \
#   PROBE_DB=build/mca_slice/final.odb PROBE_SPEF=build/mca_slice/final.spef \
#   openroad -threads 2 -no_init -no_splash -exit flow/eco/leaf_probe.tcl

source [file join [file dirname [info script]] .. common stage.tcl]
read_kit_lefs
read_kit_liberty
read_db $::env(PROBE_DB)
read_timing_setup
read_spef $::env(PROBE_SPEF)
set_propagated_clock [all_clocks]

# The worst hold path from slot_class[519], with the clock paths expanded
report_checks -path_delay min -corner fast -from [get_pins {u_slot_array.slot_class[519]$_DFFE_PP_/CLK}] \
  -format full_clock_expanded -digits 1

# The leaf's sinks and their places
set block [ord::get_db_block]
set net [$block findNet clknet_leaf_14_clk_regs]
puts "probe: net [$net getName], [expr {[llength [$net getITerms]] - 1}] sinks"
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "probe: %-60s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
