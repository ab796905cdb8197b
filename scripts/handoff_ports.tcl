# OUTLINE AND PORTS OF THE FINAL DEF
# The L outline in microns (width, height and the notch at the origin) and the direction of every port,
# read from the DIEAREA and PINS sections, so that each read-back compares its view with the layout.
proc read_def_ports {def_file} {
  set handle [open $def_file]
  set units {}
  set points {}
  set ports [dict create]
  set in_pins 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[string match "DIEAREA *" $line]} {
      set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line]
      continue
    }
    if {[string match "PINS *" $line]} {
      set in_pins 1
      continue
    }
    if {$in_pins && [string match "END PINS*" $line]} {
      break
    }
    if {$in_pins && [regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $line -> name direction]} {
      dict set ports [string map {\\ {}} $name] [string tolower $direction]
    }
  }
  close $handle
  if {$units eq {} || [llength $points] != 18 || [dict size $ports] == 0} {
    error "no units, L outline or pins in $def_file"
  }
  set xs {}
  set ys {}
  foreach {match x y} $points {
    lappend xs [expr {double($x) / $units}]
    lappend ys [expr {double($y) / $units}]
  }
  set notch_x [tcl::mathfunc::max {*}$xs]
  set notch_y [tcl::mathfunc::max {*}$ys]
  foreach x $xs y $ys {
    if {$y == 0.0} {
      set notch_x [expr {min($notch_x, $x)}]
    }
    if {$x == 0.0} {
      set notch_y [expr {min($notch_y, $y)}]
    }
  }
  return [dict create width [tcl::mathfunc::max {*}$xs] height [tcl::mathfunc::max {*}$ys] \
    notch_x $notch_x notch_y $notch_y ports $ports]
}

proc fail_check {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}
