# Multicast arbiter slice constraints

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mac_clk -period 1600 [get_ports mac_clk]

source sdc/mca_slice_common.sdc

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mac [at_mean_arrival mac_clk]

# Broadcast and segment select from the column registers of the top
set_input_delay {*}$core -max 600 [get_ports {bc_* seg_sel*}]
set_input_delay {*}$core -min 0 [get_ports {bc_* seg_sel*}]

# Segment report and corrector events to the column registers of the top
set_output_delay {*}$core -max 600 [get_ports {seg_done* ecc_*}]
set_output_delay {*}$core -min 0 [get_ports {seg_done* ecc_*}]

# Egress copy through the port strip
set_input_delay {*}$core -max 650 [get_ports egr_ready*]
set_input_delay {*}$core -min 0 [get_ports egr_ready*]
set_output_delay {*}$core -max 650 [get_ports {egr_valid* egr_data*}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid* egr_data*}]

# Credit return through the port strip
set_input_delay {*}$mac -max 790 [get_ports crd_*]
set_input_delay {*}$mac -min 0 [get_ports crd_*]

# Scan chains 0 to 3 shift on clk and chain 4 on mac_clk
set_input_delay {*}$core -max 775 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 775 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$mac -max 775 [get_ports {scan_in[4]}]
set_input_delay {*}$mac -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$mac -max 775 [get_ports {scan_out[4]}]
set_output_delay {*}$mac -min 0 [get_ports {scan_out[4]}]

# Count scan enable from mac_clk, so that its paths into the clk registers fall under
# the bound on crossings from mac_clk to clk rather than the closest edges of two
# unrelated clocks. Only the flow times scan enable, since both sign-off modes hold it.
set_input_delay {*}$mac -max 775 [get_ports scan_en]
set_input_delay {*}$mac -min 0 [get_ports scan_en]
