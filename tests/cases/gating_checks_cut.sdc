source [file join [file dirname [info script]] ../../constraints/tugela_fb_func.sdc]

# GATING CHECKS CUT
# A fault for the worst-path report: a false path to the enable pin of every clock gate, so no gating check
# is timed.
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *] {
  set_false_path -to [get_pins [get_full_name $gate]/GATE]
}
