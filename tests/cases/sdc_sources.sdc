create_clock -name ref_clk -period 8.333 [get_ports ref_clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival ref_clk] -max 4.0 [get_ports rst_n]
