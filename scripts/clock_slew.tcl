# CLOCK-PATH LIMITS
# Every set_max_transition that reaches a clock path is recorded as the constraints are read, since the
# timer gives no clock's limit back. A later command on the same clock and edge replaces the earlier one,
# as in the timer.
set limit_of [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  sdc_set_max_transition {*}$args
  set paths {}
  set edges {rise fall}
  set words {}
  foreach word $args {
    switch -- $word {
      -clock_path { lappend paths clock }
      -data_path { lappend paths data }
      -rise { set edges rise }
      -fall { set edges fall }
      default { lappend words $word }
    }
  }
  if {$paths eq "data"} {
    return
  }
  lassign $words value objects
  foreach object $objects {
    if {[sta::is_object $object]} {
      set clocks [expr {[sta::object_type $object] eq "Clock" ? [list $object] : {}}]
    } else {
      set clocks [get_clocks -quiet $object]
    }
    foreach clock $clocks {
      foreach edge $edges {
        dict set ::limit_of [get_name $clock] $edge $value
      }
    }
  }
}

set check_name "CLOCK SLEW"
source scripts/read_layout.tcl

proc fail_check {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

if {$spef_file eq ""} {
  fail_check "no extracted parasitics named"
}
if {[dict size $limit_of] == 0} {
  fail_check "$sdc_file sets no clock-path slew limit"
}

# A clock with a limit on one edge only is held to it on both.
set clock_limit [dict create]
dict for {name edges} $limit_of {
  dict set clock_limit $name [tcl::mathfunc::min {*}[dict values $edges]]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail_check "[get_name $clock] is not propagated, so its pins would read the ideal slew"
  }
}

# CLOCK NETWORK
# The timer's clock network holds the tree's buffers, gates and muxes, the register and SRAM clock pins and
# the forwarded clock ports. It stops at the divider flops, so the path from each divider's output to the
# pin where its generated clock is defined is taken from the fan-in of that pin, under the clock's limit.
set network [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $pin] [list $pin {}]
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $port] [list $pin port]
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -flat] {
      set name [get_full_name $pin]
      if {![dict exists $network $name]} {
        dict set network $name [list $pin divider [get_name $clock]]
      }
    }
  }
}
if {[dict size $network] == 0} {
  fail_check "no clock pins found in $layout_def under $sdc_file"
}

# Every register and SRAM clock pin must lie on the network, or its slew would go unread.
set unclocked {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {![dict exists $network [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$unclocked ne {}} {
  fail_check "[llength $unclocked] register clock pins off the clock network, first [lindex $unclocked 0]"
}

# Every loaded net of the network must carry extracted parasitics. A tree buffer left without sinks
# drives no wire, so the extraction writes nothing for it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail_check "unparsed annotation report"
}
set unloaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq {} || [string match "Found *" $name] || ![dict exists $network $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [lindex [dict get $network $name] 0]]
  if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet [get_name $net]]] == 0} {
    lappend unloaded $name
  } else {
    fail_check "clock net driven by $name has no parasitics in $spef_file"
  }
}

# SLEW AT EVERY PIN
# The worse of rise and fall at this corner, against the lowest limit of the clocks at the pin.
proc kind_of {pin origin} {
  if {$origin ne {}} {
    return $origin
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_memory]} {
    return macro
  } elseif {[get_property $pin is_register_clock]} {
    return register
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return buffer
  } elseif {[string match *lgcp* [get_property $cell ref_name]]} {
    return gate
  }
  return mux
}

set kinds [dict create port 0 divider 0 buffer 0 gate 0 mux 0 register 0 macro 0]
set worst [dict create]
set readings {}
set unlimited 0
dict for {name entry} $network {
  lassign $entry pin origin feeds
  set kind [kind_of $pin $origin]
  dict incr kinds $kind
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail_check "no slew at $name"
  }
  set slew [expr {max($rise, $fall)}]
  set clocks [expr {$kind eq "divider" ? $feeds : [lmap clock [get_property $pin clocks] {get_name $clock}]}]
  set limited [lmap clock $clocks {expr {[dict exists $clock_limit $clock] ? $clock : [continue]}}]
  if {$limited eq {}} {
    incr unlimited
    continue
  }
  set limit [tcl::mathfunc::min {*}[lmap clock $limited {dict get $clock_limit $clock}]]
  lappend readings [list $slew $limit $name $kind [join $limited ,]]
  foreach clock $limited {
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew $name]
    }
  }
}
set readings [lsort -real -decreasing -index 0 $readings]
set over [lmap reading $readings {expr {[lindex $reading 0] > [lindex $reading 1] ? $reading : [continue]}}]

# REPORT
puts "clock-path slew, $corner corner, $sdc_file, $layout_def, parasitics $parasitics"
puts "pins checked: [llength $readings] of [dict size $network] on the clock network, $unlimited on clocks without a limit"
if {$unloaded ne {}} {
  puts "tree buffers without sinks: [join $unloaded {, }]"
}
puts [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
puts [format "%-12s %9s %9s  %s" clock limit_ns worst_ns pin]
set missing {}
dict for {name limit} $clock_limit {
  if {![dict exists $worst $name]} {
    puts [format "%-12s %9.3f  no pins" $name $limit]
    lappend missing $name
    continue
  }
  lassign [dict get $worst $name] slew pin
  puts [format "%-12s %9.3f %9.3f  %s" $name $limit $slew $pin]
}
puts "worst pins:"
foreach reading [lrange $readings 0 9] {
  lassign $reading slew limit name kind clocks
  puts [format "  %7.3f ns  limit %.3f  %-8s %-12s %s" $slew $limit $kind $clocks $name]
}
foreach reading [lrange $over 0 19] {
  lassign $reading slew limit name kind clocks
  puts [format "over: %.3f ns against %.3f on %s (%s, %s)" $slew $limit $name $kind $clocks]
}
if {[llength $readings] == 0} {
  fail_check "no clock pin under a limit"
}
if {$missing ne {}} {
  fail_check "no clock pins found for [join $missing {, }]"
}
if {$over ne {}} {
  fail_check "[llength $over] clock pins over their limit, worst [format %.3f [lindex $over 0 0]] ns at [lindex $over 0 2]"
}
puts "CLOCK SLEW PASS"
