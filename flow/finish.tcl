source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
set_thread_count $thread_count

set views_dir $results_dir/views
file mkdir $views_dir
set rc_rules $platform_dir/rcx_patterns.rules

# HAND-OFF VIEWS
# The views are written from the last stage of the flow, in one session a corner: with both corners loaded,
# the fast Liberty view took the slow clock-to-output and hid hold misses at the top. The view's
# constraints leave out the driving cells, which would otherwise count into every arc of the clock port.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
  set stage $::env(VIEW_STAGE)
  define_corners $corner
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $results_dir/$stage.odb

  set handle [open $results_dir/$stage.sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $views_dir/${design_top}_view.sdc w]
  puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
  close $handle
  read_sdc $views_dir/${design_top}_view.sdc
  source $rc_file
  set_propagated_clock [all_clocks]
  read_spef $results_dir/$stage.spef

  write_timing_model -corner $corner -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib
  report_clock_latency -digits 3

  write_abstract_lef $views_dir/$design_top.lef
  file copy -force $results_dir/$stage.v $views_dir/$design_top.v
  file copy -force $results_dir/$stage.spef $views_dir/$design_top.spef
  file copy -force $results_dir/$stage.sdc $views_dir/$design_top.sdc
  exit
}

source flow/libraries.tcl
set ::clock_tree_built 1
open_checkpoint 7_route
set_propagated_clock [all_clocks]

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
read_spef -corner slow $results_dir/8_finish.spef
read_spef -corner fast $results_dir/8_finish.spef

# REPORTS
write_slack_report 8_finish
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
