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

# A caller that quotes sign-off's slack sets signoff_cells, and then times the standard cells with the flow
# platform's Liberty, which sign-off reads. The kit's newer release, which the flow builds with, gives each
# input pin a capacitance range that the timer takes at its top on late paths and its bottom on early ones.
if {[info exists signoff_cells] && $signoff_cells} {
  set libraries [lmap lib $libraries {
    expr {[string match sg13g2_stdcell_* [file tail $lib]] ? "$platform_dir/lib/[file tail $lib]" : $lib}
  }]
}
set cell_library [lsearch -inline -glob $libraries *sg13g2_stdcell_*]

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
  # The flow's routing layers, so that wires are estimated per layer as the flow's own stages do.
  source $rc_file
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# The clock tree exists, so the port budgets follow it as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
