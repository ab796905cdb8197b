# SPEED GRADE: 135 MHz
# The faster grade: reference clock 135 MHz, sample clock 67.5 MHz, readout clock 33.75 MHz. These are the only
# values that differ between the grades' constraints; every interface, port, derate and transition file reads them.
# Setup uncertainty is 3% of each period; hold uncertainty does not scale.
set grade(name) 135
set grade(ref_period) 7.407
set grade(ref_setup) 0.222
set grade(smp_setup) 0.444
set grade(rdo_setup) 0.889
# The raw reset inputs are bounded to one reference period.
set grade(reset_bound) 7.407
# Data nets are held under a tenth of the reference period (floorplan notes, transition limits).
set grade(data_transition) 0.7
