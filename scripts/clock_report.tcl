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
        lappend differences [expr {$capture_time - $launch_time}]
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
