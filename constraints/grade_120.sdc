# SPEED GRADE: 120 MHz
# The mission's grade: reference clock 120 MHz, sample clock 60 MHz, readout clock 30 MHz. These are the only values
# that differ between the grades' constraints; every interface, port, derate and transition file reads them.
# Setup uncertainty is 3% of each period; hold uncertainty does not scale.
set grade(name) 120
set grade(ref_period) 8.333
set grade(ref_setup) 0.25
set grade(smp_setup) 0.5
set grade(rdo_setup) 1.0
# The raw reset inputs are bounded to one reference period.
set grade(reset_bound) 8.333
# Data nets are held under a tenth of the reference period (floorplan notes, transition limits).
set grade(data_transition) 0.8
