# End of the slice repair stage, after its last routing round: sourced by
# flow/eco/slice_repair.tcl and flow/eco/route_round.tcl
save_routed_stage eco_repair $violations

# Time the repaired slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_repair.spef
budget_scan_enable
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_stage eco_repair [concat [list "nets_rerouted $nets_routed"] $eco_counts \
  [list "nets_held $nets_held" "router_violations $violations"]]
