set constraints [file join [file dirname [info script]] ../../constraints]

# CLOCKS ALONE
# A fault for the clock-path slew check: the clocks of the functional mode without the transition limits,
# so the check must fail for want of a clock-path limit.
source [file join $constraints grade_120.sdc]
source [file join $constraints clocks_core.sdc]
source [file join $constraints clock_ring.sdc]
set_case_analysis 0 [get_ports test_mode]
