# Tugela-FB, func mode, 135 MHz grade: the grade's values, then the mode's constraints.
source [file join [file dirname [info script]] grade_135.sdc]
source [file join [file dirname [info script]] func_mode.sdc]
