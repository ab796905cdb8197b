# SCAN PORTS
# The chains are idle in functional mode. A budget of 1 ns against the reference clock keeps their ports timed
# without an exception, and shift mode gives them the tester's budget.
set outside [at_mean_arrival ref_clk]

set_input_delay {*}$outside -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
