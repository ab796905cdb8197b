# CLOCK-PATH LIMITS
# Every set_max_transition with -clock_path in the constraints is recorded as the SDC is read.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_path_limits $args
  }
  sdc_set_max_transition {*}$args
}

set check_name "CLOCK SLEW"
source scripts/read_layout.tcl

set limit_of [dict create]
foreach command $clock_path_limits {
  set value {}
  foreach word $command {
    if {[string is double -strict $word] && $value eq {}} {
      set value $word
    } elseif {![string match -* $word]} {
      foreach clock [get_clocks $word] {
        dict set limit_of [get_name $clock] $value
      }
    }
  }
}
if {[dict size $limit_of] == 0} {
  puts "CLOCK SLEW FAIL: $sdc_file sets no clock-path slew limit"
  exit 1
}

# CLOCK NETWORK PINS
# Buffer, gate and mux pins of the tree, the register and SRAM clock pins at its leaves, and the
# ports of the forwarded clocks.
set worst [dict create]
set over {}
set checked 0
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr checked
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $limit_of $name]} {
      continue
    }
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {$slew > [dict get $limit_of $name]} {
      lappend over [format "%s %.3f ns on %s" $name $slew [get_full_name $pin]]
    }
  }
}

# REPORT
puts "clock-path slew, $corner corner, $sdc_file, $layout_def, parasitics $parasitics, $checked pins"
puts [format "%-12s %9s %9s  %s" clock limit_ns worst_ns pin]
dict for {name limit} $limit_of {
  if {![dict exists $worst $name]} {
    puts [format "%-12s %9.3f  FAIL, no clock pins found" $name $limit]
    lappend over "$name has no clock pins"
    continue
  }
  lassign [dict get $worst $name] slew pin
  puts [format "%-12s %9.3f %9.3f  %s" $name $limit $slew $pin]
}
foreach line [lrange $over 0 19] {
  puts "over: $line"
}
if {$over eq {}} {
  puts "CLOCK SLEW PASS"
} else {
  puts "CLOCK SLEW FAIL: [llength $over] pins over their limit"
}
