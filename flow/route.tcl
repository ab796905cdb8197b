source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
set_thread_count $thread_count
source flow/libraries.tcl

# The port budgets follow the built tree, so the constraints see it from the first read.
set ::clock_tree_built 1
open_checkpoint 6_cts
set_propagated_clock [all_clocks]

# LAYERS
# Signals stay on Metal2 to Metal5, with Metal1 only for pin access. Metal2 is cut most, because crowding
# it slows detailed routing most.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The router stops with an error where overflow remains, so no run goes on to detailed routing with it.
global_route -congestion_iterations 100 -guide_file $results_dir/7_route.guide \
  -congestion_report_file $results_dir/7_route.congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
read_shift_constraints
estimate_parasitics -global_routing
repair_shift_hold
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/7_route.congestion_repair.rpt

# ANTENNAS
# The margin keeps nets clear of the limit once detailed routing has moved their wires.
set antenna_diode sg13g2_antennanp
set antenna_margin 20
hold_port_nets 0
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental
check_antennas -report_file $results_dir/7_route.antenna_global.rpt

# ROUTING GATE
# Detailed routing starts only from a global route that is timed nearly closed. A larger miss is mended
# ahead of this stage, because repair on detailed routes moves little and costs a full route each round.
estimate_parasitics -global_routing
write_slack_report 7_global
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 7_global

set route_wns_limit -0.25
if {[info exists ::env(ROUTE_WNS_LIMIT)]} {
  set route_wns_limit $::env(ROUTE_WNS_LIMIT)
}
set worst [sta::worst_slack -max]
if {$worst < $route_wns_limit} {
  error "setup slack [format %.3f $worst] ns on global routes is under $route_wns_limit ns: no detailed route"
}

# DETAILED ROUTE
# A route that has not converged after the iteration limit fails the stage and keeps its markers.
set route_iterations 64
if {[info exists ::env(ROUTE_ARGS_HOOK)] && $::env(ROUTE_ARGS_HOOK) ne ""} {
  source $::env(ROUTE_ARGS_HOOK)
}
set route_args [list -droute_end_iter $route_iterations -output_drc $results_dir/7_route.drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
if {[info exists route_extra_args]} {
  lappend route_args {*}$route_extra_args
}
detailed_route {*}$route_args

set markers 0
if {[file exists $results_dir/7_route.drc.rpt]} {
  set handle [open $results_dir/7_route.drc.rpt]
  set markers [regexp -all -line {^ *violation type} [read $handle]]
  close $handle
}
set antenna_count [check_antennas -report_file $results_dir/7_route.antenna.rpt]
puts "detailed route: $markers markers, $antenna_count antenna violations"

# REPORTS
# Still on global-route estimates; the finishing stage times the extracted wires.
estimate_parasitics -global_routing
write_slack_report 7_route
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_checkpoint 7_route

if {$markers > 0} {
  error "detailed route left $markers markers"
}
