# METAL-ONLY ECO
# The cones map onto the spare gate kinds alone. The spare buffers serve as repeaters and the spare diodes
# as antenna protection, since a metal-only change may add no cell.
set eco_gate_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_mux2_1}
set eco_repeater_master sg13g2_buf_4
set eco_diode_master sg13g2_antennanp

# Liberty's fanout limit, which binds the clock leaves too.
set eco_fanout_limit 8

# A new branch longer than this gets a repeater. On the lost-pulse patch, size-1 spare gates drove new nets
# of 250 to 290 um with transitions of 0.52 to 0.65 ns at the slow corner, inside the 0.8 ns data limit.
set eco_repeater_distance 300.0

# A spare buffer drives this far before the next one.
set eco_repeater_reach 800.0

# Nets of the base are repaired above this share of the data transition limit of the constraints, because
# the flow's extraction reads about 15% under sign-off's on long nets (0.755 against 0.863 ns at the slow
# corner on the base's worst scan-enable branch).
set eco_slew_limit 0.8
set eco_slew_margin 0.85

# A spare further than this from the place its connections call for counts as out of reach.
set eco_reach 600.0

# Cells that pass their input on unchanged, through which taps and trees are followed.
set eco_buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}

set eco_antenna_rounds 3
