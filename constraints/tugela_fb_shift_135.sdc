# Tugela-FB, shift mode, 135 MHz grade: the grade's values, then the mode's constraints.
source [file join [file dirname [info script]] grade_135.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
