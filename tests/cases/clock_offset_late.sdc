source [file join [file dirname [info script]] ../../constraints/tugela_fb_func_135.sdc]

# LATE READ CLOCKS
# A fault for the clock measurement: the buffers that lead the read clock pins of the queues and the histogram
# banks are made four times slower, which takes every read offset below its window.
set_timing_derate -early -cell_delay 4.0 [get_cells read_offset*]
set_timing_derate -late -cell_delay 4.0 [get_cells read_offset*]
