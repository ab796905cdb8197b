source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
set_thread_count $thread_count
source flow/libraries.tcl
open_checkpoint 5_place

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# CLOCK SOURCES
# Each divided clock is defined on its test mux, which one divider flop feeds.
set reference_clock ref_clk
set divided_clocks {smp_clk rdo_clk}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc source_object {clock} {
  return [lindex [get_property [get_clocks $clock] sources] 0]
}

set reference_port [$block findBTerm [get_full_name [source_object $reference_clock]]]
set reference_net [$reference_port getNet]

set muxes [dict create]
set dividers [dict create]
foreach clock $divided_clocks {
  set mux [[$block findITerm [get_full_name [source_object $clock]]] getInst]
  dict set muxes $clock $mux
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        dict set dividers $clock [$driver getInst]
      }
    }
  }
  if {![dict exists $dividers $clock]} {
    error "no divider flop feeds the mux of $clock"
  }
}

# CLOCK GENERATOR
# Dividers and test muxes stand in a row just inside the reference pin, the dividers on the strongest scan
# flop. Each divider then drives its mux alone, and its other loads sit behind a buffer. Placed apart, a
# divider drove its mux and its own logic over 600 um with a 1 ns slew. The muxes are held where they
# stand, as the tree builder would otherwise move them to the middle of their sinks.
set divider_master sg13g2_sdfrbpq_2
set divider_load_buffer sg13g2_buf_2
set generator_depth 60.0
set generator_pitch 20.0

set port_box [$reference_port getBBox]
set generator_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set generator_y [expr {[$port_box yMin] - round($generator_depth * 1000)}]
foreach clock $divided_clocks {
  set divider [dict get $dividers $clock]
  set mux [dict get $muxes $clock]
  $divider swapMaster [[ord::get_db] findMaster $divider_master]
  foreach inst [list $divider $mux] {
    $inst setLocation $generator_x $generator_y
    $inst setPlacementStatus PLACED
    incr generator_x [expr {round($generator_pitch * 1000)}]
  }

  set other_loads {}
  foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
      lappend other_loads [get_pins [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $divider_load_buffer -load_pins $other_loads -buffer_name ${clock}_divider_load \
    -net_name ${clock}_divider_load -location [list [expr {$generator_x / 1000.0}] [expr {$generator_y / 1000.0}]]
  set_dont_touch [get_cells [$mux getName]]
}
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold eight sinks at most.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size]
if {[info exists ::env(CTS_TREE_HOOK)] && $::env(CTS_TREE_HOOK) ne ""} {
  source $::env(CTS_TREE_HOOK)
}
clock_tree_synthesis {*}$tree_args

# DIVIDERS AT THE ROOT
# The tree made the dividers leaves of the reference tree. They move to its root net, so that the divided
# clocks start before the reference tree and the root delay below is common to both.
foreach clock $divided_clocks {
  unset_dont_touch [get_cells [[dict get $muxes $clock] getName]]
  set clock_pin [[dict get $dividers $clock] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $reference_net
}

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival of the tree, so the constraints are read again behind it.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY MEASURE
# Mean of early and late arrival at the slow corner, over every fourth register clock pin of the clock.
set latency_sample 4

# A register clocked by a generated clock is also listed under its master, so pins without an arrival of
# the clock itself are skipped.
proc arrival_mid {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc mean_latency {clock} {
  set sum 0.0
  set count 0
  set pins [all_registers -rise_clock $clock -clock_pins]
  for {set index 0} {$index < [llength $pins]} {incr index $::latency_sample} {
    set arrival [arrival_mid [lindex $pins $index] $clock]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock $clock has no register"
  }
  return [expr {$sum / $count}]
}

# ROOT DELAYS
# The tree alone is faster than the specification's insertion delays, so a chain of buffers at each root
# delays the whole domain. The reference chain is inserted ahead of the dividers, the divided ones behind
# their muxes. The reference target lies 0.05 ns late and the divided ones 0.1 ns early, so that registers
# that exchange data across the two stay within the 0.6 ns skew limit already at the tree stage, where the
# estimate reads the reference and readout trees 0.2 ns late (run R04).
set delay_buffer sg13g2_buf_4
set latency_targets {ref_clk 2.75 smp_clk 3.10 rdo_clk 3.10}

# Placement estimates read each tree 0.1 to 0.2 ns later than extraction after routing, so each target is
# raised by the gap that the routed layout showed. It is measured again after a change of floorplan.
set extraction_allowance {ref_clk 0.20 smp_clk 0.10 rdo_clk 0.19 fe_smp_clk 0.14 trig_clk 0.15 rdo_fwd_clk 0.22}

# The last buffer is taken out again where the chain lands nearer the target without it.
proc remove_delay_buffer {name} {
  set buffer [$::block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

proc delay_root {clock net target name} {
  set added 0
  set latency [mean_latency $clock]
  while {$latency < $target} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lassign [list [$box xMin] [$box yMin]] x y
    }
    set buffer [insert_buffer -buffer_cell $::delay_buffer -net [$net getName] -buffer_name ${name}_delay \
      -net_name ${name}_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    estimate_parasitics -placement
    set before $latency
    set latency [mean_latency $clock]
    incr added
    if {$latency - $target > $target - $before} {
      remove_delay_buffer [get_full_name $buffer]
      estimate_parasitics -placement
      set latency $before
      incr added -1
      break
    }
    if {$added > 60} {
      error "$clock: root delay of 60 buffers still under $target ns"
    }
  }
  puts [format "root delay %s: %d buffers, mean latency %.3f ns, target %.3f ns" $clock $added $latency $target]
}

proc placed_target {targets clock} {
  return [expr {[dict get $targets $clock] + [dict get $::extraction_allowance $clock]}]
}

delay_root $reference_clock $reference_net [placed_target $latency_targets $reference_clock] reference_root
foreach clock $divided_clocks {
  set mux_output [[dict get $muxes $clock] findITerm X]
  delay_root $clock [$mux_output getNet] [placed_target $latency_targets $clock] ${clock}_root
}
detailed_placement

# FORWARDED CLOCKS
# Each forwarded clock leaves through its own buffer at a leaf of its tree, which comes late at the pin.
# The buffer's input climbs the tree while that brings the pin nearer the target, passing nets that are
# full under the fanout limit, and a delay buffer goes ahead of it where the pin is early.
set fanout_limit 8
set latency_step 0.06

proc port_latency {clock} {
  set port [source_object $clock]
  with_output_to_variable text {report_arrival -scene slow -digits 4 $port}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising arrival of $clock at its pin"
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc balance_forwarded {clock target} {
  set port_net [[$::block findBTerm [get_full_name [source_object $clock]]] getNet]
  set buffer [[net_driver $port_net] getInst]
  set input [$buffer findITerm A]
  set latency [port_latency $clock]
  set moves 0
  while {$latency > $target + $::latency_step} {
    set parent [$input getNet]
    while {1} {
      set driver [net_driver $parent]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
        set parent NULL
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[net_fanout $parent] < $::fanout_limit} {
        break
      }
    }
    if {$parent eq "NULL"} {
      break
    }
    set leaf [$input getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set earlier [port_latency $clock]
    if {$earlier >= $latency} {
      $input disconnect
      $input connect $leaf
      estimate_parasitics -placement
      break
    }
    set latency $earlier
    incr moves
  }
  set added 0
  while {$latency < $target - $::latency_step && $added < 20} {
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [$input getName]] -buffer_name ${clock}_delay \
      -net_name ${clock}_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set latency [port_latency $clock]
    incr added
  }
  puts [format "forwarded %s: %d moves up, %d buffers, latency %.3f ns at the pin, target %.3f ns" \
    $clock $moves $added $latency $target]
}

set forwarded_targets {fe_smp_clk 3.2 trig_clk 3.2 rdo_fwd_clk 3.2}
foreach clock [dict keys $forwarded_targets] {
  balance_forwarded $clock [placed_target $forwarded_targets $clock]
}
detailed_placement

# LATENCY REPORT
set report [open $results_dir/6_cts.latency.rpt w]
puts $report [format "%-12s %10s %10s %10s" clock placed_ns target_ns allowance]
foreach {clock target} $latency_targets {
  puts $report [format "%-12s %10.3f %10.3f %10.2f" $clock [mean_latency $clock] $target \
    [dict get $extraction_allowance $clock]]
}
foreach {clock target} $forwarded_targets {
  puts $report [format "%-12s %10.3f %10.3f %10.2f" $clock [port_latency $clock] $target \
    [dict get $extraction_allowance $clock]]
}
close $report
report_clock_latency -scenes slow -digits 3

# TIMING REPAIR
# Setup at the slow corner, hold at both. The hold margin covers the SRAM data pins, whose hold at the slow
# corner is 1.0 to 1.2 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_slack_report 6_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint 6_cts
