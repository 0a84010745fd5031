# Multicast arbiter top constraints

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mac_clk -period 1600 [get_ports mac_clk]

source sdc/mca_top_common.sdc

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mac [at_mean_arrival mac_clk]

# Let the flow's hold repair absorb the clock offset between the levels on
# the scan inputs. The top counts its budgets from its own registers and
# flat timing from every register of the block, and the slices' timing
# views read hold at their scan inputs more kindly than the flat netlist
# does. The functional inputs keep the budget, because their setup cannot
# carry hold buffers, which are four to five times slower at SS than at FF.
# Sign-off keeps the budget everywhere.
set hold_offset [expr {[info exists ::env(SIGNOFF_MODE)] ? 0 : 40}]

# Descriptor ingress
set_input_delay {*}$core -max 680 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 680 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Free-slot return
set_input_delay {*}$core -max 625 [get_ports free_ready]
set_input_delay {*}$core -min 0 [get_ports free_ready]
set_output_delay {*}$core -max 625 [get_ports {free_valid free_data*}]
set_output_delay {*}$core -min 0 [get_ports {free_valid free_data*}]

# Egress copy. The ready inputs take a hold offset of their own in the
# flow: the slices' timing views read hold at egr_ready up to 32.6 ps more
# kindly than flat timing (make boundary-paths on signoff-1.2-1), and the
# routed top keeps only the ECO round's 10 ps of hold margin. Their setup,
# over 100 ps at SS on the views, carries the hold buffer that this asks.
# Derivation in the constraints document.
set egress_hold_offset [expr {[info exists ::env(SIGNOFF_MODE)] ? 0 : 30}]
set_input_delay {*}$core -max 500 [get_ports egr_ready*]
set_input_delay {*}$core -min [expr {-$egress_hold_offset}] [get_ports egr_ready*]
set_output_delay {*}$core -max 500 [get_ports {egr_valid* egr_data*}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid* egr_data*}]

# Credit return. The inputs take a hold offset in the flow, because flat
# timing in shift counts them from a mac_clk reference 12.6 ps earlier at FF
# than in func (top-1.2-2), and the credit registers keep their D hold check
# in shift.
set credit_hold_offset [expr {[info exists ::env(SIGNOFF_MODE)] ? 0 : 20}]
set_input_delay {*}$mac -max 640 [get_ports crd_*]
set_input_delay {*}$mac -min [expr {-$credit_hold_offset}] [get_ports crd_*]

# Scan chains
set_input_delay {*}$core -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core -min [expr {-$hold_offset}] [get_ports $core_scan_in]
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$mac -max 625 [get_ports $mac_scan_in]
set_input_delay {*}$mac -min [expr {-$hold_offset}] [get_ports $mac_scan_in]
set_output_delay {*}$mac -max 625 [get_ports $mac_scan_out]
set_output_delay {*}$mac -min 0 [get_ports $mac_scan_out]

# Scan enable
# The enable fans out from the north edge to all eight slices, so it takes a
# smaller budget at the pin than the scan data
set_input_delay {*}$core -max 375 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Bound scan enable into the slices' mac_clk scan flops like the other crossings
# and leave out hold. It changes only between shift and capture, and every
# sign-off mode holds it by case analysis, so this applies in the flow alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mac_clk]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks mac_clk]
}
