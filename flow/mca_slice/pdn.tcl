# Slice power grid

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage tapcell layout_only

# Connect the supply pins of every cell and bank
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6. The M5 straps
# stand 2.7 um apart, because the single-cut via stacks from the rails to M5
# carry most of the slice's own drop (1.058% on VDD at 5.4 um, run
# make-signoff-1, against 0.61% at 2.7 um after the tree).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the M4 supply pins of the banks to the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo [list $macro_halo_other $macro_halo_other $macro_halo_other $macro_halo_other]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

save_stage pdn
