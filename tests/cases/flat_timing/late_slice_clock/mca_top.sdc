# Clocks of the late slice clock case

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mac_clk -period 1600 [get_ports mac_clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
set_output_delay 0 -clock mac_clk [get_ports credit_out*]
