# Multicast arbiter top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]

# Hold scan enable high, because this mode times the shift paths alone
set_case_analysis 1 [get_ports scan_en]

source sdc/mca_top_common.sdc

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mac [at_mean_arrival mac_clk]

# Every port takes half the period
set core_inputs [get_ports [list desc_valid desc_data* free_ready egr_ready* scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list desc_ready free_valid free_data* egr_valid* egr_data* {*}$core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$mac -max 5000 [get_ports [list crd_* {*}$mac_scan_in]]
set_input_delay {*}$mac -min 0 [get_ports [list crd_* {*}$mac_scan_in]]
set_output_delay {*}$mac -max 5000 [get_ports $mac_scan_out]
set_output_delay {*}$mac -min 0 [get_ports $mac_scan_out]
