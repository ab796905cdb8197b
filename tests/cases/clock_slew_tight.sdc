source [file join [file dirname [info script]] ../../constraints/tugela_fb_func.sdc]

# TIGHT CLOCK-PATH LIMIT
# A fault for the clock-path slew check: a limit of 0.1 ns, which the inputs of the tree's root buffers exceed
# at both corners and many clock gate outputs at the slow corner, so the check must fail.
set_max_transition 0.1 -clock_path [all_clocks]
