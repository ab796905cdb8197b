# TRANSITION LIMITS
# Clock nets are held to 0.3 ns, so that slew differences between sinks move their clock-to-output by
# under 0.1 ns, a fraction of the skew and clock-gate budgets. Data nets are held to 0.8 ns, under a tenth
# of the reference period and inside the middle of the Liberty tables. Both are derived in the floorplan notes.
set_max_transition 0.3 -clock_path [all_clocks]
set_max_transition 0.8 [current_design]
