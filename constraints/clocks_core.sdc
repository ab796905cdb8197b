# REFERENCE CLOCK
# Period and setup uncertainties are the speed grade's (grade_120.sdc, grade_135.sdc).
create_clock -name ref_clk -period $grade(ref_period) [get_ports ref_clk]
set_clock_uncertainty -setup $grade(ref_setup) [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# SAMPLE AND READOUT CLOCKS
# Defined on the output of each test mux rather than on the divider flop, because the tree builder fails on a
# clock created at a divider's own output. The mux is the first gate after the divider.
create_generated_clock -name smp_clk -source [get_ports ref_clk] -divide_by 2 [get_pins u_clocks.u_smp_mux.u_cell/X]
create_generated_clock -name rdo_clk -source [get_ports ref_clk] -divide_by 4 [get_pins u_clocks.u_rdo_mux.u_cell/X]

set_clock_uncertainty -setup $grade(smp_setup) [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]
set_clock_uncertainty -setup $grade(rdo_setup) [get_clocks rdo_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rdo_clk]

# FORWARDED CLOCKS
# Traced only through the output buffer from the mux pin, so each carries its master's latency to the port.
create_generated_clock -name fe_smp_clk -source [get_pins u_clocks.u_smp_mux.u_cell/X] -master_clock smp_clk \
  -combinational [get_ports fe_smp_clk]
create_generated_clock -name trig_clk -source [get_pins u_clocks.u_smp_mux.u_cell/X] -master_clock smp_clk \
  -combinational [get_ports trig_clk]
create_generated_clock -name rdo_fwd_clk -source [get_pins u_clocks.u_rdo_mux.u_cell/X] -master_clock rdo_clk \
  -combinational [get_ports rdo_fwd_clk]

set_clock_uncertainty -setup $grade(smp_setup) [get_clocks {fe_smp_clk trig_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fe_smp_clk trig_clk}]
set_clock_uncertainty -setup $grade(rdo_setup) [get_clocks rdo_fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rdo_fwd_clk]
