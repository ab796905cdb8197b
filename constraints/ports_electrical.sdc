# INPUT DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# OUTPUT LOADS
# front-end and ring neighbours are adjacent, trigger pads and readout serializer far
set_load 0.010 [get_ports {pl0_ready pl1_ready pl2_ready pl3_ready pl_sync fe_smp_clk}]
set_load 0.010 [get_ports ring_out]
set_load 0.050 [get_ports {trig_beam trig_singlet trig_clk}]
set_load 0.050 [get_ports {rd_valid rd_last rd_data[*] rdo_fwd_clk}]
set_load 0.010 [get_ports {scan_out[*]}]
