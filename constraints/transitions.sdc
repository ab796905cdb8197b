# TRANSITION LIMITS
# Clock nets are held to 0.3 ns, so that slew differences between sinks move their clock-to-output by
# under 0.1 ns, a fraction of the skew and clock-gate budgets, in either grade. Data nets are held under a
# tenth of the speed grade's reference period (0.8 ns at 120 MHz, 0.7 ns at 135 MHz) and inside the middle of
# the Liberty tables. Both are derived in the floorplan notes.
set_max_transition 0.3 -clock_path [all_clocks]
set_max_transition $grade(data_transition) [current_design]
