set check_name "CLOCK CHECK"
source scripts/read_layout.tcl

# NOMINAL DELAYS
# Insertion and skew are read with the global derates set to one, since sign-off's slack already holds them.
foreach edge {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$edge -$kind 1.0
  }
}

# TARGETS
# Insertion targets apply at the slow corner. The mean may lie 0.3 ns either side, half of the 0.6 ns skew
# limit, so that a sink of the block and one of the front-end's tree centred on the same target stay within
# the skew limit of each other. Placement estimates read the tree up to 0.5 ns later than extraction, so
# insertion is judged only with extracted parasitics and otherwise printed with the target in parentheses.
set insertion_target [dict create ref_clk 2.7 smp_clk 3.2 rdo_clk 3.2 fe_smp_clk 3.2 trig_clk 3.2 rdo_fwd_clk 3.2]
set insertion_tolerance 0.3
set skew_limit 0.6
set domains {ref_clk smp_clk rdo_clk cfg_clk fe_smp_clk trig_clk rdo_fwd_clk}
set root_of [dict create cfg_clk cfg_clk]

proc port_arrival {port} {
  return [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
}

# SINKS
# Register and SRAM clock pins by clock, and each forwarded clock's own output port. The divider flops
# lie in the fan-in of the divided clocks' definitions, so they are sources of those clocks, not sinks.
set dividers {}
foreach clock {smp_clk rdo_clk} {
  foreach start [get_fanin -to [get_property [get_clocks $clock] sources] -startpoints_only -flat] {
    lappend dividers [get_full_name $start]
  }
}
set dividers [lsort -unique $dividers]

# Clock pins behind each clock gate, with the gate's name.
set gate_of [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *] {
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -flat -endpoints_only] {
    dict set gate_of [get_full_name $pin] [get_full_name $gate]
  }
}

set arrival [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {[get_full_name $pin] in $dividers} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrival [get_name $clock] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
foreach port {fe_smp_clk trig_clk rdo_fwd_clk} {
  dict set arrival $port [list [list $port [port_arrival $port]]]
}

# INSERTION AND SKEW
set failures {}
set extremes {}
set latency [dict create]
puts "clock measurement, $corner corner, $layout_def, parasitics $parasitics"
puts "divider flops, not counted as sinks: [join $dividers {, }]"
puts "clock gates: [llength [lsort -unique [dict values $gate_of]]], with [dict size $gate_of] clock pins behind them"
puts [format "%-12s %6s %6s %8s %8s %8s %8s %8s  %s" clock sinks gated min_ns max_ns mean_ns target skew_ns result]
foreach domain $domains {
  if {![dict exists $arrival $domain]} {
    lappend failures "$domain has no sinks"
    puts [format "%-12s %6d %6d  FAIL, no sinks" $domain 0 0]
    continue
  }
  set root [expr {[dict exists $root_of $domain] ? [dict get $root_of $domain] : "ref_clk"}]
  set origin [port_arrival $root]
  set times {}
  set gated 0
  foreach sink [dict get $arrival $domain] {
    incr gated [dict exists $gate_of [lindex $sink 0]]
    set time [expr {[lindex $sink 1] - $origin}]
    lappend times $time
    dict set latency $domain [lindex $sink 0] $time
  }
  set ranked [lsort -real -index 1 [dict get $arrival $domain]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set result pass
  set target -
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures "$domain skew [format %.3f $skew] ns"
  }
  if {[dict exists $insertion_target $domain] && $corner eq "slow"} {
    set target [dict get $insertion_target $domain]
    if {![string match extracted* $parasitics]} {
      set target "($target)"
    } elseif {abs($mean - $target) > $insertion_tolerance} {
      set result FAIL
      lappend failures "$domain mean insertion [format %.3f $mean] ns against $target"
    }
  }
  puts [format "%-12s %6d %6d %8.3f %8.3f %8.3f %8s %8.3f  %s" $domain [llength $times] $gated $low $high $mean $target \
    $skew $result]
  lappend extremes "$domain earliest [lindex $ranked 0 0], latest [lindex $ranked end 0]"
}
puts ""
puts [join $extremes "\n"]

# EXCHANGING REGISTERS
# Pairs come from the timing paths between the clocks: each capturing pin against every launching
# register clock pin in its fan-in.
puts ""
puts [format "%-8s %-8s %6s %10s %10s %10s  %s" launch capture pairs min_ns max_ns worst_ns result]
set gated_pairs {}
set widest_pair [dict create]
foreach {launch capture} {ref_clk smp_clk smp_clk ref_clk ref_clk rdo_clk rdo_clk ref_clk} {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1000000 \
    -endpoint_path_count 1]
  set differences {}
  foreach path $paths {
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin eq "" || ![dict exists $latency $capture [get_full_name $capture_pin]]} {
      continue
    }
    set capture_time [dict get $latency $capture [get_full_name $capture_pin]]
    foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only -flat] {
      if {[dict exists $latency $launch [get_full_name $start]]} {
        set launch_time [dict get $latency $launch [get_full_name $start]]
        set difference [expr {$capture_time - $launch_time}]
        lappend differences $difference
        set end [get_full_name $capture_pin]
        if {![dict exists $widest_pair $end] || abs($difference) > abs([dict get $widest_pair $end])} {
          dict set widest_pair $end $difference
        }
        if {[dict exists $gate_of [get_full_name $start]] || [dict exists $gate_of [get_full_name $capture_pin]]} {
          lappend gated_pairs [list $launch [get_full_name $start] $launch_time $capture [get_full_name $capture_pin] $capture_time]
        }
      }
    }
  }
  if {$differences eq {}} {
    lappend failures "no exchanging registers from $launch to $capture"
    puts [format "%-8s %-8s %6d  FAIL, no pairs found" $launch $capture 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  set worst [expr {max(abs($low), abs($high))}]
  set result pass
  if {$worst > $skew_limit} {
    set result FAIL
    lappend failures "$launch to $capture skew [format %.3f $worst] ns"
  }
  puts [format "%-8s %-8s %6d %10.3f %10.3f %10.3f  %s" $launch $capture [llength $differences] $low $high $worst $result]
}

# READ OFFSETS
# The clock pins of the queues and of port A of the histogram banks lead the flops that capture their reads. The
# offset is the capture flops' mean arrival less the pin's own. Sign-off's setup sees it less the constraints' 5%
# derates on both branches below the last buffer that the pin shares with each flop, which the derated offset
# takes off. That one is judged at the slow corner, where the reads bind, and the plain offset at the fast
# corner, whose tree is a little under half as slow. The queues' ceiling keeps their exchanging pairs with the
# sample clock within the limit. The banks exchange with no divided clock and aim their earliest capture flop at
# 0.2 ns, so their mean may lie up to 0.1 ns later. The widest exchanging pair at each pin is shown with it.
set offset_derate 0.05
set offset_window [dict create slow {queue {0.08 0.25} bank {0.08 0.35}} fast {queue {0.03 0.25} bank {0.03 0.25}}]
set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from a clock pin up through buffers, the pin's own net first.
proc buffer_path {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path [list $net]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $path
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
}

set offset_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {($master eq $queue_master && [string match $queue_pattern [$inst getName]])
      || ($master eq $hist_master && [string match $hist_pattern [$inst getName]])} {
    lappend offset_macros [$inst getName]
  }
}
puts ""
puts "read clock offsets, windows [join [lmap {kind window} [dict get $offset_window $corner] {format "%s %.2f to %.2f ns" \
  $kind {*}$window}] {, }] on the [expr {$corner eq "slow" ? "mean derated" : "mean plain"}] offset"
puts [format "%-44s %8s %8s %9s %9s %9s %9s %9s  %s" pin captures pin_ns capture_ns offset_ns derated_ns least_ns \
  pair_ns result]
if {[llength $offset_macros] != 6} {
  lappend failures "[llength $offset_macros] read clock pins with an offset, where the four queues and two banks have six"
}
set reference_origin [port_arrival ref_clk]
foreach macro [lsort $offset_macros] {
  set pin_name [get_full_name [get_pins $macro/A_CLK]]
  if {![dict exists $latency ref_clk $pin_name]} {
    lappend failures "$pin_name has no arrival of ref_clk"
    puts [format "%-44s  FAIL, no arrival" $pin_name]
    continue
  }
  set pin_time [dict get $latency ref_clk $pin_name]
  set pin_path [buffer_path [get_pins $macro/A_CLK]]
  set captures [dict create]
  foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
      dict set captures [get_full_name $clock_pin] $clock_pin
    }
  }
  set kind [expr {[string match $hist_pattern $macro] ? "bank" : "queue"}]
  lassign [dict get $offset_window $corner $kind] window_low window_high
  set capture_sum 0.0
  set derated_sum 0.0
  set least {}
  dict for {capture capture_pin} $captures {
    if {![dict exists $latency ref_clk $capture]} {
      lappend failures "$capture captures the read of $macro without an arrival of ref_clk"
      continue
    }
    set common {}
    foreach net [buffer_path $capture_pin] {
      if {$net in $pin_path} {
        set common $net
        break
      }
    }
    if {$common eq {} || [driver_iterm $common] eq "NULL"} {
      lappend failures "$capture shares no buffer with $pin_name"
      continue
    }
    set split [expr {[get_property [get_pins [[driver_iterm $common] getName]] arrival_max_rise] - $reference_origin}]
    set capture_time [dict get $latency ref_clk $capture]
    set capture_sum [expr {$capture_sum + $capture_time}]
    set one [expr {$capture_time - $pin_time - $offset_derate * ($capture_time + $pin_time - 2 * $split)}]
    set derated_sum [expr {$derated_sum + $one}]
    if {$least eq {} || $one < $least} {
      set least $one
    }
  }
  if {[dict size $captures] == 0} {
    lappend failures "no register captures the read of $macro"
    puts [format "%-44s  FAIL, no capture flops" $pin_name]
    continue
  }
  set capture_mean [expr {$capture_sum / [dict size $captures]}]
  set offset [expr {$capture_mean - $pin_time}]
  set derated [expr {$derated_sum / [dict size $captures]}]
  set judged [expr {$corner eq "slow" ? $derated : $offset}]
  set pair -
  if {[dict exists $widest_pair $pin_name]} {
    set pair [format %.3f [dict get $widest_pair $pin_name]]
  }
  set result pass
  if {$judged < $window_low || $judged > $window_high} {
    set result FAIL
    lappend failures "$pin_name offset [format %.3f $judged] ns outside [format "%.2f to %.2f" $window_low $window_high] ns"
  }
  puts [format "%-44s %8d %8.3f %9.3f %9.3f %9.3f %9.3f %9s  %s" $pin_name [dict size $captures] $pin_time $capture_mean \
    $offset $derated $least $pair $result]
}

# GATED REGISTERS THAT EXCHANGE DATA
# Every pair above in which either register sits behind a clock gate, with the gate and both arrivals. Its
# difference is judged with the pairs above.
puts ""
puts "gated registers that exchange data with a divided clock: [llength $gated_pairs] pairs"
puts [join {launch_clock launch_register launch_gate launch_ns capture_clock capture_register capture_gate capture_ns \
  difference_ns} "\t"]
foreach pair [lsort -index 4 [lsort -index 1 $gated_pairs]] {
  lassign $pair launch start launch_time capture end capture_time
  set launch_gate [expr {[dict exists $gate_of $start] ? [dict get $gate_of $start] : "-"}]
  set capture_gate [expr {[dict exists $gate_of $end] ? [dict get $gate_of $end] : "-"}]
  puts [join [list $launch $start $launch_gate [format %.3f $launch_time] $capture $end $capture_gate \
    [format %.3f $capture_time] [format %.3f [expr {$capture_time - $launch_time}]]] "\t"]
}

# VERDICT
puts ""
foreach failure $failures {
  puts "miss: $failure"
}
if {$failures eq {}} {
  puts "CLOCK CHECK PASS"
} else {
  puts "CLOCK CHECK FAIL"
}
