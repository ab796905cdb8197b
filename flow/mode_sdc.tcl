source flow/config.tcl

set views_dir $results_dir/views
set mode $::env(VIEW_MODE)
set suffix $::env(VIEW_SUFFIX)
set stage $::env(VIEW_STAGE)

# LAYOUT AND PARASITICS
# Both corners are loaded, so that the reference pins of the port budgets are chosen as in sign-off.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $results_dir/$stage.def
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design_top}_$corner.spef
}

# CONSTRAINTS
# The constraints of the mode and grade are read after the tree, as sign-off reads them, and written back
# with every value of the sign-off helper resolved, so the written file sources nothing.
set ::clock_tree_built 1
read_sdc constraints/${design_top}_$mode$suffix.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/${design_top}_$mode$suffix.sdc
