# Constraints of the hand-off check's failing case: they read the mode from
# the environment and a helper script of the build machine
set mode $::env(SIGNOFF_MODE)
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay 100 {*}[at_mean_arrival clk] [get_ports {ready_in data_in}]
set_output_delay 100 -clock clk [get_ports {ready_out data_out}]
