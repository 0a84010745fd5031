# Corrector stage timing probe
#
#   KIT_DIR=build/kit/asap7 STAGE_DIR=<scratch> SDC_FILE=sdc/mca_slice.sdc THREADS=4 \
#   PROBE_DB=<odb> PROBE_SPEF=<spef, or empty for a placement estimate> \
#   openroad -threads 4 -no_init -no_splash -exit flow/eco/corrector_probe.tcl
#
# It times the slice alone with its SDC, at SS for setup and FF for hold, on
# the registers that the corrector feeds, and judges nothing.

source [file join [file dirname [info script]] .. common stage.tcl]
read_kit_lefs
read_kit_liberty
read_db $::env(PROBE_DB)
read_timing_setup
set_propagated_clock [all_clocks]
if {$::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the worst setup and hold into the corrector's registers
source [file join [file dirname [info script]] patch.tcl]
register_slack "probe: corrector" {u_read_path.correct_* u_read_path.ecc_* u_read_path.restore_live*}
report_checks -path_delay max -corner slow -to [get_pins -quiet {u_read_path.correct_*/D u_read_path.ecc_*/D u_read_path.restore_live*/D}] \
  -format full -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to [get_pins -quiet {u_read_path.correct_*/D u_read_path.ecc_*/D u_read_path.restore_live*/D}] \
  -format full -digits 1
