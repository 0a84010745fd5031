# End of the slice patch stage, after its last routing round: sourced by
# flow/eco/slice_apply.tcl and flow/eco/route_round.tcl
save_routed_stage eco_patch $violations

# Time the patched slice on fresh parasitics
extract_routed_parasitics $stage_dir/eco_patch.spef
budget_scan_enable
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_stage eco_patch [concat [list "nets_rerouted $nets_routed"] $eco_counts \
  [list "nets_held $nets_held" "router_violations $violations"]]
