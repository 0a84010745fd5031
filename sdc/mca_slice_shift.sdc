# Multicast arbiter slice, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]

# Hold scan enable high, because this mode times the shift paths alone
set_case_analysis 1 [get_ports scan_en]

source sdc/mca_slice_common.sdc

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mac [at_mean_arrival mac_clk]

# Ports toward the top take half the period
set_input_delay {*}$core -max 5000 [get_ports {bc_* seg_sel*}]
set_input_delay {*}$core -min 0 [get_ports {bc_* seg_sel*}]
set_output_delay {*}$core -max 5000 [get_ports {seg_done* ecc_*}]
set_output_delay {*}$core -min 0 [get_ports {seg_done* ecc_*}]

# Ports through the port strip add its delay and the clock skew
set_input_delay {*}$core -max 5150 [get_ports {egr_ready* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {egr_ready* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 5150 [get_ports {egr_valid* egr_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid* egr_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$mac -max 5150 [get_ports {crd_* scan_in[4] scan_en}]
set_input_delay {*}$mac -min 0 [get_ports {crd_* scan_in[4] scan_en}]
set_output_delay {*}$mac -max 5150 [get_ports {scan_out[4]}]
set_output_delay {*}$mac -min 0 [get_ports {scan_out[4]}]
