# READOUT LINK
# The serializer sits across the die, so the budget counts from the mean arrival of rdo_clk at the registers.
set outside [at_mean_arrival rdo_clk]
set readout_outputs [get_ports {rd_valid rd_last rd_data[*]}]

set_input_delay {*}$outside -max 18.3 [get_ports rd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$outside -max 18.3 $readout_outputs
set_output_delay {*}$outside -min 0.0 $readout_outputs
