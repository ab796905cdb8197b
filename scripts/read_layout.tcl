source flow/config.tcl

# INPUTS
# The caller names its check in check_name, so that a missing input fails under that name.
set layout_def $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}
set libraries [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

foreach file [list $layout_def $sdc_file {*}$libraries] {
  if {![file readable $file]} {
    puts "$check_name FAIL: cannot read $file"
    exit 1
  }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $layout_def

# PARASITICS
# Extracted where the caller names a file, else estimated from placement.
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    puts "$check_name FAIL: cannot read $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# The clock tree exists, so the port budgets follow it as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
