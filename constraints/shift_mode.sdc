set constraints [file dirname [info script]]

# CLOCK
# Every flop runs on the reference pin through the test muxes, dividers and reset synchronizers bypassed.
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# FORWARDED CLOCKS
# The forwarded clock ports carry the reference clock in shift mode, so they are clocks, not tester outputs.
create_generated_clock -name fe_smp_clk -source [get_ports ref_clk] -combinational [get_ports fe_smp_clk]
create_generated_clock -name trig_clk -source [get_ports ref_clk] -combinational [get_ports trig_clk]
create_generated_clock -name rdo_fwd_clk -source [get_ports ref_clk] -combinational [get_ports rdo_fwd_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {fe_smp_clk trig_clk rdo_fwd_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fe_smp_clk trig_clk rdo_fwd_clk}]

# MODE
# Every test mux selects the reference clock in shift mode.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# VARIATION AND PORT ELECTRICALS
source [file join $constraints derates.sdc]
source [file join $constraints ports_electrical.sdc]
source [file join $constraints transitions.sdc]

# TESTER PORTS
# The tester and its pads take 16 ns of the 40 ns shift cycle on each side of the block, which leaves 24 ns for
# the first and last link of every chain. Every other port is driven and strobed on the same cycle. The delays
# count from the mean arrival of ref_clk at the registers, as the sign-off limits require, not from the block's
# pin. The 1 ns minimum input delay therefore checks the hold and removal of the input flops and reset
# synchronizers for a tester that changes its inputs no sooner than 1 ns after that mean arrival, which the
# integration notes give as a time after the edge at the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ref_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact {fe_smp_clk trig_clk rdo_fwd_clk} [get_full_name $port]] < 0} {
    lappend tester_outputs $port
  }
}

set_input_delay {*}$outside -max 16.0 $tester_inputs
set_input_delay {*}$outside -min 1.0 $tester_inputs
set_output_delay {*}$outside -max 16.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
