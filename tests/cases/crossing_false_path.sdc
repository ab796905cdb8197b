source [file join [file dirname [info script]] ../../constraints/tugela_fb_func.sdc]

# READOUT CROSSINGS CUT
# A fault for the crossing report, whose groups between ref_clk and rdo_clk must then go missing.
set_false_path -from [get_clocks ref_clk] -to [get_clocks rdo_clk]
set_false_path -from [get_clocks rdo_clk] -to [get_clocks ref_clk]
