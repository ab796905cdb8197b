source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
set_thread_count $thread_count

set rc_rules $platform_dir/rcx_patterns.rules

source flow/libraries.tcl
set ::clock_tree_built 1
open_checkpoint 7_route
set_propagated_clock [all_clocks]
read_shift_constraints

# FILL
# Plain fill cells only, because decap cells break the kit's Metal1 spacing rule (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# FINAL CHECKS
# A check that finds a fault stops the stage once the database is saved.
set faults {}
if {[catch {check_placement -verbose -report_file_name $results_dir/8_finish.placement.rpt} message]} {
  lappend faults "placement: $message"
}
set antenna_count [check_antennas -report_file $results_dir/8_finish.antenna.rpt]
if {$antenna_count > 0} {
  lappend faults "antennas: $antenna_count nets"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $results_dir/8_finish.grid_$net.rpt} message]} {
    lappend faults "power grid $net: $message"
  }
}

# TopMetal2 belongs to the chip, so no shape of the block may lie on it.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set top_shapes 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes > 0} {
  lappend faults "TopMetal2: $top_shapes supply or pin shapes"
}

if {[info exists ::env(FINISH_CHECK_HOOK)] && $::env(FINISH_CHECK_HOOK) ne ""} {
  source $::env(FINISH_CHECK_HOOK)
}

# The database and DEF are written before extraction, as extraction drops the router's patches. A failed
# check stops here, with the database kept for a look.
save_checkpoint 8_finish
if {$faults ne {}} {
  error "final checks failed: [join $faults {; }]"
}

# EXTRACTION
write_verilog -remove_cells $fill_cells $results_dir/8_finish.v
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/8_finish.spef
read_corner_spef $results_dir/8_finish.spef

# REPORTS
write_slack_report 8_finish
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
