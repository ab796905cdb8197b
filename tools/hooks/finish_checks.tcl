# ROUTING CHECKS
# The router's own checker runs afresh over the filled layout, and a trace of the metal finds opens and
# loops. Both are commands of the router's own.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  lappend faults "wiring: $wiring_faults faults"
}

detailed_route -check_only -output_drc $results_dir/8_finish.drc.rpt
set drc_markers 0
if {[file exists $results_dir/8_finish.drc.rpt]} {
  set handle [open $results_dir/8_finish.drc.rpt]
  set drc_markers [regexp -all -line {^ *violation type} [read $handle]]
  close $handle
}
puts "final routing check: $drc_markers markers, $wiring_faults wiring faults"
if {$drc_markers > 0} {
  lappend faults "routing: $drc_markers markers"
}
