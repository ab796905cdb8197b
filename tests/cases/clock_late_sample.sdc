source [file join [file dirname [info script]] ../../constraints/tugela_fb_func.sdc]

# LATE SAMPLE CLOCK
# A fault for the clock measurement: the sample clock's mux is made thirty times slower, which moves the
# clock's insertion off its target and its exchanging pairs with ref_clk beyond the skew limit.
set_timing_derate -early -cell_delay 30.0 [get_cells u_clocks.u_smp_mux.u_cell]
set_timing_derate -late -cell_delay 30.0 [get_cells u_clocks.u_smp_mux.u_cell]
