# Constraints of the port-to-port check's failing case
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {ready_in data_in}]
set_output_delay 100 -clock clk [get_ports {ready_out data_out}]
