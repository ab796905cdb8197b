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

# GATE PLACES
# Each clock gate moves to the centroid of its sinks, so that the branch below it is short. Placement
# left the delay line's row gates up to 120 um from their rows.
set gate_pattern sg13g2_slgcp_*
set gates {}
foreach inst [$block getInsts] {
  if {[string match $gate_pattern [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
}
detailed_placement
puts "clock gates: [llength $gates] placed at their sinks"

# CLOCK TRUNKS
# Built as one tree, a domain with gates had its free branches slowed by extra leaf levels to wait for the
# gated ones (2,185 buffers where 1,654 served without gates). So each root with gates is split into a gated
# trunk and a free trunk, each built on its own, and the trunks are balanced below with root delays. The
# reference domain also gets a root of its own below the port, apart from the test muxes and dividers.
set trunk_buffer sg13g2_buf_16
set clock_pin_names {CLK GATE_N A_CLK B_CLK}
set divider_insts [dict values $dividers]

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $::clock_pin_names
        && [$iterm getInst] ni $::divider_insts} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Loads that a trunk takes over: all but the test muxes and the dividers, so forwarded clock buffers too.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::divider_insts
        && ![string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_location {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [expr {[$box yMin] - round($::generator_depth * 1000)}]]
}

proc trunk {iterms name location} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [$iterm getName]]
  }
  set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]]
  return [get_full_name $buffer]
}

# Nets are found again from their drivers, as inserted buffers can replace them.
proc output_net {driver} {
  lassign $driver name pin
  return [[[$::block findInst $name] findITerm $pin] getNet]
}

set reference_domain [trunk [tree_loads $reference_net] reference_domain [net_location $reference_net]]
set domain_roots [dict create $reference_clock [list $reference_domain X]]
foreach clock $divided_clocks {
  dict set domain_roots $clock [list [[dict get $muxes $clock] getName] X]
}

# Every other net with sinks is a root too: the ring clock's mux output and the nets behind the gates.
set tree_nets {}
set trunks [dict create]
foreach net [$block getNets] {
  set sinks [sink_iterms $net]
  if {$sinks eq {} || $net eq $reference_net} {
    continue
  }
  set gated {}
  set free {}
  foreach iterm [tree_loads $net] {
    if {[string match $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend gated $iterm
    } else {
      lappend free $iterm
    }
  }
  set domain_clock {}
  dict for {clock root} $domain_roots {
    if {[output_net $root] eq $net} {
      set domain_clock $clock
    }
  }
  if {$gated eq {} || ($domain_clock eq {} && [llength $free] == 0)} {
    lappend tree_nets [$net getName]
    continue
  }
  if {$domain_clock eq {}} {
    set domain_clock [get_name [lindex [get_property [get_pins [[lindex $sinks 0] getName]] clocks] 0]]
    set driver [net_driver $net]
    dict set domain_roots $domain_clock [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
  set location [net_location $net]
  set gated_trunk [list [trunk $gated ${domain_clock}_gated $location] X]
  set free_trunk [list [trunk $free ${domain_clock}_free $location] X]
  lappend tree_nets [[output_net $gated_trunk] getName] [[output_net $free_trunk] getName]
  dict set trunks $domain_clock [list $gated_trunk $free_trunk]
}
detailed_placement
puts "clock trunks: [dict keys $trunks] split, [llength $tree_nets] tree roots"

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold eight sinks at most. The branches
# behind the gates are built first and the trunks then, so that the gated trunks count the delay behind each
# gate. Built in one call, the gates' clock pins came out within 0.2 ns of each other whatever their
# branches, and the gated registers spread over 0.5 ns.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size]
if {[info exists ::env(CTS_TREE_HOOK)] && $::env(CTS_TREE_HOOK) ne ""} {
  source $::env(CTS_TREE_HOOK)
}
set branch_nets {}
foreach gate $gates {
  lappend branch_nets [[[$gate findITerm GCLK] getNet] getName]
}
set trunk_nets {}
foreach net $tree_nets {
  if {$net ni $branch_nets} {
    lappend trunk_nets $net
  }
}
if {$branch_nets ne {}} {
  clock_tree_synthesis {*}$tree_args -clk_nets $branch_nets
}
clock_tree_synthesis {*}$tree_args -clk_nets $trunk_nets

# DIVIDERS AT THE ROOT
# The dividers stay on the reference root net, ahead of every trunk, so that the divided clocks start before
# the reference tree and the common part of the root delay below serves all domains.
foreach clock $divided_clocks {
  unset_dont_touch [get_cells [[dict get $muxes $clock] getName]]
  if {[[[dict get $dividers $clock] findITerm CLK] getNet] ne $reference_net} {
    error "the divider of $clock left the reference root net"
  }
}

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival of the tree, so the constraints are read again behind it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY MEASURE
# Mean of early and late arrival at the slow corner, over every fourth register clock pin of the clock.
set latency_sample 4

# A register clocked by a generated clock is also listed under its master, so pins without an arrival of
# the clock itself are skipped.
proc arrival_mid {pin clock {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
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

proc mean_of_pins {pins clock {scene slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [arrival_mid $pin $clock $scene]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Sink pins below a trunk, through the buffers of the tree and the gates.
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[tree_sinks [[[$iterm getInst] findITerm X] getNet]]
    } elseif {[string match $::gate_pattern $master]} {
      lappend pins {*}[tree_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] in $::clock_pin_names} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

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

# TRUNK BALANCE
# The gated trunk of a domain reaches its sinks earlier than the free one by the gate and the branch below
# it. Delay buffers go on the earlier trunk while they bring the two means nearer.
set delay_buffer sg13g2_buf_4

proc trunk_means {clock gated_trunk free_trunk} {
  set free_pins [tree_sinks [output_net $free_trunk]]
  set sample {}
  for {set index 0} {$index < [llength $free_pins]} {incr index $::latency_sample} {
    lappend sample [lindex $free_pins $index]
  }
  return [list [mean_of_pins [tree_sinks [output_net $gated_trunk]] $clock] [mean_of_pins $sample $clock]]
}

# The branches below the gates are long and thin, and extraction after routing read them later against the
# free sinks than the placement estimate does, so the gated trunk aims early by that gap. It is measured again
# after a change of the gated groups.
set gated_allowance {ref_clk 0.08}

proc balance_trunks {clock gated_trunk free_trunk} {
  set allowance [expr {[dict exists $::gated_allowance $clock] ? [dict get $::gated_allowance $clock] : 0.0}]
  lassign [trunk_means $clock $gated_trunk $free_trunk] gated free
  set added 0
  while {$added < 30} {
    set early [output_net [expr {$gated + $allowance < $free ? $gated_trunk : $free_trunk}]]
    set gap [expr {abs($gated + $allowance - $free)}]
    lassign [net_location $early] x y
    set buffer [insert_buffer -buffer_cell $::delay_buffer -net [$early getName] -buffer_name ${clock}_trunk_delay \
      -net_name ${clock}_trunk_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    detailed_placement
    estimate_parasitics -placement
    lassign [trunk_means $clock $gated_trunk $free_trunk] new_gated new_free
    if {abs($new_gated + $allowance - $new_free) >= $gap} {
      remove_delay_buffer [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    set gated $new_gated
    set free $new_free
    incr added
  }
  puts [format "trunk balance %s: %d buffers, gated sinks %.3f ns, free sinks %.3f ns, allowance %.2f ns" \
    $clock $added $gated $free $allowance]
}

foreach clock [dict keys $trunks] {
  balance_trunks $clock {*}[dict get $trunks $clock]
}

# ROOT DELAYS
# The tree alone is faster than the specification's insertion delays, so chains of buffers at the roots
# delay the domains. A common chain on the reference root net, ahead of the dividers, grows until the first
# domain would pass its target, and each domain then gets its own chain on its own root: the reference
# domain's below the port, the divided ones behind their muxes. The common part keeps the derates of the
# exchanging paths small. The reference target lies 0.12 ns late and the divided ones 0.15 and 0.2 ns early,
# so that registers that exchange data across the two stay within the 0.6 ns skew limit already at the tree
# stage, where the estimate of the clock check reads the divided trees up to 0.3 ns later against the
# reference tree than extraction does.
set latency_targets {ref_clk 2.82 smp_clk 3.05 rdo_clk 3.00}

# Placement estimates read each tree later than the sign-off extraction of the routed layout, so each target
# is raised by the gap that the routed layout showed. With the gated trunks the gap came to 0.05 to 0.19 ns,
# where the ungated tree had shown 0.10 to 0.22 ns. It is measured again after a change of floorplan, of the
# gated groups or of the tree's structure.
set extraction_allowance {ref_clk 0.06 smp_clk 0.06 rdo_clk 0.10 fe_smp_clk 0.05 trig_clk 0.19 rdo_fwd_clk 0.17}

# The chain stops below the target of the clock that lies nearest to it, and its last buffer is taken out
# again where that clock lands nearer the target without it.
proc delay_root {net targets name} {
  set added 0
  set latencies [dict map {clock target} $targets {mean_latency $clock}]
  while {1} {
    set binding {}
    dict for {clock target} $targets {
      set room [expr {$target - [dict get $latencies $clock]}]
      if {$binding eq {} || $room < $binding_room} {
        set binding $clock
        set binding_room $room
      }
    }
    if {$binding_room <= 0} {
      break
    }
    lassign [net_location $net] x y
    set buffer [insert_buffer -buffer_cell $::delay_buffer -net [$net getName] -buffer_name ${name}_delay \
      -net_name ${name}_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    detailed_placement
    estimate_parasitics -placement
    set before $latencies
    set latencies [dict map {clock target} $targets {mean_latency $clock}]
    incr added
    set target [dict get $targets $binding]
    if {[dict get $latencies $binding] - $target > $target - [dict get $before $binding]} {
      remove_delay_buffer [get_full_name $buffer]
      estimate_parasitics -placement
      set latencies $before
      incr added -1
      break
    }
    if {$added > 60} {
      error "$name: root delay of 60 buffers still under its targets"
    }
  }
  set figures {}
  dict for {clock target} $targets {
    lappend figures [format "%s %.3f ns for %.3f" $clock [dict get $latencies $clock] $target]
  }
  puts "root delay $name: $added buffers, [join $figures {, }]"
}

proc placed_target {targets clock} {
  return [expr {[dict get $targets $clock] + [dict get $::extraction_allowance $clock]}]
}

set placed_targets [dict map {clock target} $latency_targets {placed_target $latency_targets $clock}]
delay_root $reference_net $placed_targets common_root
foreach clock [dict keys $latency_targets] {
  delay_root [output_net [dict get $domain_roots $clock]] [dict create $clock [dict get $placed_targets $clock]] ${clock}_root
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

# EXCHANGING SINKS
# The targets leave 0.1 ns of the 0.6 ns skew limit between registers that exchange data across the reference
# and a divided clock, and the tree builder clusters them with their neighbours only. Where a divided clock's
# widest pair is over the budget, each group of its exchanging registers on one leaf gets a buffer of its own,
# fed from the net above the leaf that brings the group nearest the middle of its partners and its domain.
# Delay chains and nets beyond the reach read well here but not in the clock check, which estimates the tree's
# long wires from the DEF at the platform's single clock wire value, a third heavier than this stage does.
set exchange_budget 0.45
set exchange_buffer sg13g2_buf_4
set exchange_reach 700.0

# Register clock pins of each side of every timing path between the reference and a divided clock. A pair is
# a capturing clock pin and a launching register clock pin in its fan-in, as the clock check counts them.
proc clocked_by {pin clock} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_name $pin_clock] eq $clock} {
      return 1
    }
  }
  return 0
}

proc exchange_pairs {clock} {
  set pairs {}
  foreach {launch capture} [list $::reference_clock $clock $clock $::reference_clock] {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$capture_pin eq "" || ![get_property $capture_pin is_register_clock]} {
        continue
      }
      foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only -flat] {
        if {[get_property $start is_register_clock] && [clocked_by $start $launch]} {
          lappend pairs [list $launch [get_full_name $start] $capture [get_full_name $capture_pin]]
        }
      }
    }
  }
  return $pairs
}

proc worst_exchange {pairs} {
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch start capture end
    set difference [expr {[arrival_mid [get_pins $end] $capture] - [arrival_mid [get_pins $start] $launch]}]
    set worst [expr {max($worst, abs($difference))}]
  }
  return $worst
}

# The chain of nets from a leaf up through the tree builder's buffers, the leaf first. The builder names its
# buffers clkbuf_*; the chain ends on the net that the first other driver feeds, the root of the built tree.
proc tree_chain {net} {
  set chain [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

proc move_exchange_group {clock iterms target} {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$iterm getName]]
  }
  set count [llength $iterms]
  set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
  set leaf [[lindex $iterms 0] getNet]
  set leaf_name [$leaf getName]
  set chain [lmap net [lrange [tree_chain $leaf] 1 end] {$net getName}]
  set before [mean_of_pins $pins $clock]
  set buffer [get_full_name [insert_buffer -buffer_cell $::exchange_buffer -load_pins $pins \
    -buffer_name ${clock}_exchange -net_name ${clock}_exchange -location $location]]
  set input [[$::block findInst $buffer] findITerm A]
  set best_net {}
  set best_mean $before
  foreach name $chain {
    set net [$::block findNet $name]
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x / 1000.0 - [lindex $location 0]) + abs($y / 1000.0 - [lindex $location 1])}]
    if {[net_fanout $net] >= $::fanout_limit || $distance > $::exchange_reach} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set mean [mean_of_pins $pins $clock]
    if {abs($mean - $target) < abs($best_mean - $target)} {
      set best_net $name
      set best_mean $mean
    }
  }
  $input disconnect
  if {$best_net eq {}} {
    $input connect [$::block findNet $leaf_name]
    remove_delay_buffer $buffer
    estimate_parasitics -placement
    puts [format "exchange group %s: %d registers on %s stay at %.3f ns, target %.3f ns" $clock $count $leaf_name \
      $before $target]
    return
  }
  $input connect [$::block findNet $best_net]
  estimate_parasitics -placement
  puts [format "exchange group %s: %d registers on %s, %.3f ns to %.3f ns from %s, target %.3f ns" $clock $count \
    $leaf_name $before $best_mean $best_net $target]
}

foreach clock $divided_clocks {
  set pairs [exchange_pairs $clock]
  if {$pairs eq {}} {
    error "no registers exchange data between $reference_clock and $clock"
  }
  set worst [worst_exchange $pairs]
  if {$worst <= $exchange_budget} {
    puts [format "exchanging %s: %d pairs, worst %.3f ns within the budget of %.2f ns" $clock [llength $pairs] $worst \
      $exchange_budget]
    continue
  }
  set domain {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [arrival_mid $pin $clock]
    if {$arrival ne {}} {
      dict set domain [get_full_name $pin] $arrival
    }
  }
  # Groups by leaf net, each with its registers and its partners' arrivals.
  set groups [dict create]
  foreach pair $pairs {
    lassign $pair launch start capture end
    lassign [expr {$launch eq $clock ? [list $start $end $capture] : [list $end $start $launch]}] own partner partner_clock
    set leaf [[[$block findITerm $own] getNet] getName]
    dict set groups $leaf members $own [$block findITerm $own]
    dict lappend groups $leaf partners [arrival_mid [get_pins $partner] $partner_clock]
  }
  dict for {leaf group} $groups {
    set others [dict values [dict remove $domain {*}[dict keys [dict get $group members]]]]
    set times [concat $others [dict get $group partners]]
    set target [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    move_exchange_group $clock [dict values [dict get $group members]] $target
  }
  puts [format "exchanging %s: %d pairs, worst %.3f ns before and %.3f ns after, %d groups" $clock \
    [llength $pairs] $worst [worst_exchange $pairs] [dict size $groups]]
}
detailed_placement

# READ OFFSETS
# The registered reads of the queues and of the histogram banks' port A are bound by the SRAM access, so those
# clock pins lead the flops that capture the read by a planned offset. Sign-off sees the offset less the 5%
# derates of both branches below the last tree node that the pin shares with each flop, so the derated offset is
# the one aimed at, against the earliest of the flops. Each pin gets a buffer of its own, fed from the net of its
# leaf's chain and of the size that bring that offset nearest the plan. Port B of the banks keeps its leaf. It writes the adder's sum
# without a register, and read and write form a loop through the bank, so the same offset on both ports would
# only move slack from the read to the write. The geometry SRAM and the record FIFO have slack and keep theirs.
# The banks' reads left the least slack at 0.15 ns (+0.031 ns in trial 3 of run R22), so they aim 0.2 ns.
set read_offset 0.15
set bank_read_offset 0.20
set offset_derate 0.05
set offset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set offset_reach 700.0
set read_clock_pin A_CLK
set read_data_pins A_DOUT*

set offset_iterms {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {($master eq $queue_master && [string match $queue_pattern [$inst getName]])
      || ($master eq $hist_master && [string match $hist_pattern [$inst getName]])} {
    lappend offset_iterms [$inst findITerm $read_clock_pin]
  }
}
if {[llength $offset_iterms] != 6} {
  error "[llength $offset_iterms] read clock pins found for the offsets, where the four queues and two banks have six"
}

proc capture_clock_pins {iterm} {
  set pins {}
  set macro [[$iterm getInst] getName]
  foreach end [get_fanout -from [get_pins $macro/$::read_data_pins] -endpoints_only -flat] {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
  }
  if {$pins eq {}} {
    error "no register captures the read of $macro"
  }
  return [lsort -unique $pins]
}

# The queues are written straight from the sample clock's link registers, so their pins form exchanging pairs
# with those. Each pin may lead the latest register of a divided clock that writes it by the stage's exchange
# budget at most, which bounds the queue offset. The banks are written from the reference domain only.
proc latest_writer {iterm} {
  set latest {}
  set inputs [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    foreach clock $::divided_clocks {
      if {[clocked_by $start $clock]} {
        set arrival [arrival_mid $start $clock]
        if {$latest eq {} || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  return $latest
}

# Nets from a clock pin up through buffers, the pin's own net first.
proc buffer_path {iterm} {
  set net [$iterm getNet]
  set path [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $path
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
}

# Arrival of a read clock pin, its nominal and derated offset against the mean of its capture flops, and the
# least derated offset, that of the earliest capture flop, whose read has the least slack.
proc read_offsets {iterm captures} {
  set pin_path [buffer_path $iterm]
  set pin_arrival [arrival_mid [get_pins [$iterm getName]] $::reference_clock]
  set nominal 0.0
  set derated 0.0
  set least {}
  foreach capture $captures {
    set common {}
    foreach net [buffer_path [sta::sta_to_db_pin $capture]] {
      if {$net in $pin_path} {
        set common $net
        break
      }
    }
    if {$common eq {} || [net_driver $common] eq "NULL"} {
      error "[get_full_name $capture] shares no buffer with [$iterm getName]"
    }
    set split [arrival_mid [get_pins [[net_driver $common] getName]] $::reference_clock]
    set capture_arrival [arrival_mid $capture $::reference_clock]
    set offset [expr {$capture_arrival - $pin_arrival - $::offset_derate * ($capture_arrival + $pin_arrival - 2 * $split)}]
    set nominal [expr {$nominal + $capture_arrival - $pin_arrival}]
    set derated [expr {$derated + $offset}]
    if {$least eq {} || $offset < $least} {
      set least $offset
    }
  }
  set count [llength $captures]
  return [list $pin_arrival [expr {$nominal / $count}] [expr {$derated / $count}] $least]
}

# The tree's levels lie 0.1 to 0.3 ns apart and a net with room is not always at the right level, so where the
# chain from the tap lands further than offset_step from the plan, one more buffer goes ahead of it, up to
# offset_depth buffers. Each added buffer lets a higher net serve, where the nets of the level that one buffer
# needs are full or out of reach (trial 5 of run R22). The buffers are legalized as they are inserted, since
# the pin of a macro lies in its halo and legalization moved a buffer from there by 51 um, which cost bank 0
# 27 ps of its offset in the same trial.
set offset_step 0.015
set offset_depth 3
set offset_first_buffers {sg13g2_buf_2 sg13g2_buf_4}

# Every choice of masters for a chain: the buffers ahead of the last take offset_first_buffers, the last one
# offset_buffers.
proc chain_masters {length} {
  set choices [list {}]
  for {set index 0} {$index < $length} {incr index} {
    set cells [expr {$index == $length - 1 ? $::offset_buffers : $::offset_first_buffers}]
    set longer {}
    foreach choice $choices {
      foreach cell $cells {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }
  return $choices
}

# Tries the chain of buffers (from the tap to the pin) on every net of the leaf's chain with room and within
# reach, and returns the net and masters whose least derated offset lies nearest the plan.
proc offset_candidates {iterm captures writer chain location buffers} {
  set input [[$::block findInst [lindex $buffers 0]] findITerm A]
  set best {}
  set best_least {}
  foreach net_name $chain {
    set net [$::block findNet $net_name]
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x / 1000.0 - [lindex $location 0]) + abs($driver_y / 1000.0 - [lindex $location 1])}]
    if {([net_fanout $net] >= $::fanout_limit && $net ne [$input getNet]) || $distance > $::offset_reach} {
      continue
    }
    $input disconnect
    $input connect $net
    foreach masters [chain_masters [llength $buffers]] {
      foreach buffer $buffers cell $masters {
        [$::block findInst $buffer] swapMaster [[ord::get_db] findMaster $cell]
      }
      estimate_parasitics -placement
      lassign [read_offsets $iterm $captures] arrival nominal derated least
      if {$writer ne {} && $writer - $arrival > $::exchange_budget} {
        continue
      }
      if {$best_least eq {} || abs($least - $::offset_target) < abs($best_least - $::offset_target)} {
        set best [list $net_name $masters]
        set best_least $least
      }
    }
  }
  return [list $best $best_least]
}

proc apply_candidate {candidate buffers} {
  lassign $candidate net_name masters
  set input [[$::block findInst [lindex $buffers 0]] findITerm A]
  $input disconnect
  $input connect [$::block findNet $net_name]
  foreach buffer $buffers cell $masters {
    [$::block findInst $buffer] swapMaster [[ord::get_db] findMaster $cell]
  }
}

proc place_read_clock {iterm} {
  set ::offset_target $::read_offset
  if {[string match *hist* [[$iterm getInst] getName]]} {
    set ::offset_target $::bank_read_offset
  }
  set captures [capture_clock_pins $iterm]
  set writer [latest_writer $iterm]
  set name [$iterm getName]
  set leaf [$iterm getNet]
  set leaf_name [$leaf getName]
  set chain [lmap net [tree_chain $leaf] {$net getName}]
  lassign [read_offsets $iterm $captures] arrival before_nominal before_derated before
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set buffers {}
  set best {}
  set best_least {}
  set best_buffers {}
  while {[llength $buffers] < $::offset_depth
         && ($best eq {} || abs($best_least - $::offset_target) > $::offset_step)} {
    set load [expr {$buffers eq {} ? $name : "[lindex $buffers 0]/A"}]
    set cell [lindex [expr {$buffers eq {} ? $::offset_buffers : $::offset_first_buffers}] 0]
    set buffers [linsert $buffers 0 [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
      -buffer_name read_offset -net_name read_offset -location $location]]]
    detailed_placement
    lassign [offset_candidates $iterm $captures $writer $chain $location $buffers] candidate least
    if {$candidate ne {} && ($best eq {} || abs($least - $::offset_target) < abs($best_least - $::offset_target))} {
      set best $candidate
      set best_least $least
      set best_buffers $buffers
    }
  }
  # Buffers ahead of the best chain go again, first to last.
  set input [[$::block findInst [lindex $buffers 0]] findITerm A]
  $input disconnect
  $input connect $leaf
  while {[llength $buffers] > [llength $best_buffers]} {
    remove_delay_buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
  }
  if {$best eq {} || abs($best_least - $::offset_target) >= abs($before - $::offset_target)} {
    foreach buffer $buffers {
      remove_delay_buffer $buffer
    }
    estimate_parasitics -placement
    puts [format "read offset %s: stays on %s, least derated offset %.3f ns" $name $leaf_name $before]
    return
  }
  apply_candidate $best $buffers
  # The leaf that fed the pin alone is left without a load, so its buffer goes.
  if {[net_fanout $leaf] == 0 && [net_driver $leaf] ne "NULL"} {
    odb::dbInst_destroy [[net_driver $leaf] getInst]
    odb::dbNet_destroy $leaf
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [read_offsets $iterm $captures] arrival nominal derated legal
  # Where legalization moved the chain off the plan, its masters are chosen again on the same net.
  lassign $best net_name masters
  if {abs($legal - $::offset_target) > $::offset_step} {
    lassign [offset_candidates $iterm $captures $writer [list $net_name] $location $buffers] again again_least
    if {$again ne {} && abs($again_least - $::offset_target) < abs($legal - $::offset_target)} {
      set masters [lindex $again 1]
    }
    apply_candidate [list $net_name $masters] $buffers
    detailed_placement
    estimate_parasitics -placement
    lassign [read_offsets $iterm $captures] arrival nominal derated legal
  }
  puts [format "read offset %s: %s from %s, least derated offset %.3f ns before, %.3f ns chosen and %.3f ns legalized, target %.2f ns" \
    $name [join $masters " and "] $net_name $before $best_least $legal $::offset_target]
}

# The banks' reads have the least slack, so their pins take the nets with room first.
set offset_iterms [lsort -command {apply {{a b} {
  expr {[string match *hist* [[$b getInst] getName]] - [string match *hist* [[$a getInst] getName]]}
}}} $offset_iterms]

foreach iterm $offset_iterms {
  place_read_clock $iterm
}
detailed_placement
estimate_parasitics -placement
foreach iterm $offset_iterms {
  lassign [read_offsets $iterm [capture_clock_pins $iterm]] arrival nominal derated least
  set writer [latest_writer $iterm]
  puts [format "read clock %s: %.3f ns, offset %.3f ns, derated %.3f ns, least derated %.3f ns, latest divided writer %s" \
    [$iterm getName] $arrival $nominal $derated $least [expr {$writer eq {} ? "none" : [format "%.3f ns" $writer]}]]
}
foreach clock $divided_clocks {
  puts [format "exchanging %s after the read offsets: worst %.3f ns" $clock [worst_exchange [exchange_pairs $clock]]]
}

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
dict for {clock pair} $trunks {
  lassign [trunk_means $clock {*}$pair] gated free
  puts $report [format "%-12s gated sinks %.3f ns, free sinks %.3f ns" $clock $gated $free]
}
close $report
report_clock_latency -scenes slow -digits 3

# TIMING REPAIR
# Setup at the slow corner, hold at both. The hold margin covers the SRAM data pins, whose hold at the slow
# corner is 1.0 to 1.2 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement

# RING CLOCK IN SHIFT MODE
# The shift mode joins here, behind the functional repair. In shift mode the ring's test mux passes the
# reference clock, and the ring's registers exchange data with the reference domain on that one clock. The
# ring's own tree is short, so the reference reached them 0.6 ns early and shift hold failed by 0.15 ns. Delay
# buffers ahead of the mux's test input bring the ring's registers to the mean of the reference domain in shift
# mode, while they bring them nearer. Functional mode does not see them.
set ring_clock cfg_clk
set ring_mux {}
foreach iterm [[[$block findBTerm [get_full_name [source_object $ring_clock]]] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    set ring_mux [$iterm getInst]
  }
}
if {$ring_mux eq {}} {
  error "no test mux on the $ring_clock port"
}
set ring_test_pin [get_pins [[$ring_mux findITerm A1] getName]]

# The common chain of the root delays took the test input along, so it goes back to the port net, and the
# ring's own chain below sets it alone.
set ring_test_input [$ring_mux findITerm A1]
$ring_test_input disconnect
$ring_test_input connect [$reference_port getNet]

proc shift_means {} {
  set reference_pins [tree_sinks [output_net [dict get $::domain_roots $::reference_clock]]]
  set sample {}
  for {set index 0} {$index < [llength $reference_pins]} {incr index $::latency_sample} {
    lappend sample [lindex $reference_pins $index]
  }
  set ring_pins [tree_sinks [[$::ring_mux findITerm X] getNet]]
  set_mode shift
  set means [list [mean_of_pins $ring_pins $::reference_clock shift_slow] \
    [mean_of_pins $sample $::reference_clock shift_slow]]
  set_mode func
  return $means
}

read_shift_constraints
estimate_parasitics -placement
lassign [shift_means] ring reference
set added 0
while {$ring < $reference && $added < 20} {
  lassign [$ring_mux getLocation] x y
  set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $ring_test_pin -buffer_name ring_shift_delay \
    -net_name ring_shift_delay -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  estimate_parasitics -placement
  lassign [shift_means] new_ring reference
  if {abs($new_ring - $reference) >= $reference - $ring} {
    remove_delay_buffer [get_full_name $buffer]
    estimate_parasitics -placement
    break
  }
  set ring $new_ring
  incr added
}
puts [format "ring clock in shift mode: %d buffers, ring registers %.3f ns, reference %.3f ns" $added $ring $reference]

# SHIFT HOLD REPAIR
repair_shift_hold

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
