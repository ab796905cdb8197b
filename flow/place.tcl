source flow/config.tcl
source flow/checkpoint.tcl
set_thread_count $thread_count
source flow/libraries.tcl
open_checkpoint 4_scan_stitch

# LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
# Ports get a buffer each, and tie cells one per load, before the cells take their places.
buffer_ports

# The forwarded clocks already leave through their own buffer cells, so the port buffers on them go again.
foreach port_name {fe_smp_clk trig_clk rdo_fwd_clk} {
  set port_term [[ord::get_db_block] findBTerm $port_name]
  set port_net [$port_term getNet]
  set port_buffer "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || [string match u_clocks* [$port_buffer getName]]} {
    continue
  }
  set feed_net [[$port_buffer findITerm A] getNet]
  odb::dbInst_destroy $port_buffer
  $port_term disconnect
  $port_term connect $feed_net
  odb::dbNet_destroy $port_net
}
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

hold_port_nets 1

if {$place_timing_driven} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -incremental -density $place_density
}

source flow/scan_enable.tcl

# DESIGN REPAIR
# Slew, capacitance and fanout.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
set report [open $results_dir/5_place.slack.rpt w]
puts $report [format "%-14s %10s %10s %10s" clock setup_ns tns_ns hold_ns]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set setup_paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -scenes slow]
  set hold_paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -path_delay min]
  set setup none
  set hold none
  if {[llength $setup_paths]} {
    set setup [format %.3f [get_property [lindex $setup_paths 0] slack]]
  }
  if {[llength $hold_paths]} {
    set hold [format %.3f [get_property [lindex $hold_paths 0] slack]]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -slack_max 0 -scenes slow] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-14s %10s %10.3f %10s" $clock $setup $tns $hold]
  if {$clock eq "ref_clk" && $setup ne "none"} {
    set ref_clock_setup $setup
  }
}
set verdict [expr {$ref_clock_setup >= $ref_clock_wns_limit ? "met" : "missed"}]
puts $report "ref_clk setup slack $ref_clock_setup ns against $ref_clock_wns_limit ns at placement: $verdict"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_group ref_clk -scenes slow -format full_clock > $results_dir/5_place.ref_clk.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint 5_place
write_verilog $results_dir/5_place.v

# CONGESTION ESTIMATE
# A global route after the checkpoint, for the report alone.
global_route -allow_congestion -congestion_report_file $results_dir/5_place.congestion.rpt

# FLOW CHECKS
# An endpoint without a constraint stops the flow, once the checkpoint is written. Output ports
# that carry a forwarded clock are the clock's own source, not endpoints.
set clock_ports {}
foreach clock_object [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock_object sources]]
}
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $setup_messages \n] {
  set name [string trim $line]
  if {[string match "  *" $line] && [lsearch -exact $clock_ports $name] < 0} {
    lappend unconstrained $name
  }
}
puts "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 20]"
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints"
}
