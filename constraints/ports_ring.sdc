# CONFIGURATION RING
set outside [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {ring_in ring_load ring_capture}]

set_input_delay {*}$outside -max 20.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out]
