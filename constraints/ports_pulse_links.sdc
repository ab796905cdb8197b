# PULSE LINKS
# The front-end launches and captures on the exported sample clock, so both budgets count from fe_smp_clk at its pin.
set link_inputs [get_ports {pl0_valid pl1_valid pl2_valid pl3_valid pl0_data[*] pl1_data[*] pl2_data[*] pl3_data[*]}]
set link_outputs [get_ports {pl0_ready pl1_ready pl2_ready pl3_ready pl_sync}]

set_input_delay -clock fe_smp_clk -max 7.5 $link_inputs
set_input_delay -clock fe_smp_clk -min 0.0 $link_inputs
set_output_delay -clock fe_smp_clk -max 7.5 $link_outputs
set_output_delay -clock fe_smp_clk -min 0.0 $link_outputs
