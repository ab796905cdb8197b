source flow/config.tcl

set views_dir $results_dir/views
file mkdir $views_dir
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# CORNER PARASITICS
# The rules hold one nominal model. Capacitance, to ground and between nets, is scaled to the corner as in
# sign-off's extraction, and resistance is kept. The layout is read from its DEF with the platform's LEF
# files, as the sign-off checks read it.
set rc_rules $platform_dir/IHP_rcx_patterns.rules
set capacitance_factor [dict get {slow 1.12 fast 0.88} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $results_dir/$stage.def

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $views_dir/${design_top}_$corner.spef
