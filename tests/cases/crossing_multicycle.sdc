# SAMPLE TO REFERENCE
# A fault for the crossing report: this comment names no RTL enable.
set_multicycle_path -setup 2 -from [get_clocks smp_clk] \
  -to [get_clocks ref_clk]
