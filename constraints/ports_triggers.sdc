# TRIGGERS
set trigger_outputs [get_ports {trig_beam trig_singlet}]

set_output_delay -clock trig_clk -max 8.3 $trigger_outputs
set_output_delay -clock trig_clk -min 0.0 $trigger_outputs
