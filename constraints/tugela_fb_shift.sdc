# Tugela-FB, shift mode, 120 MHz grade: the grade's values, then the mode's constraints.
source [file join [file dirname [info script]] grade_120.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
