source [file join [file dirname [info script]] ../../constraints/tugela_fb_func.sdc]

# CLOCK-PATH SLEW
# A limit that no tree meets, so the clock-path slew check must fail.
set_max_transition 0.01 -clock_path [all_clocks]
