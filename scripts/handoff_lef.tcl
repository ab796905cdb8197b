source flow/config.tcl
source scripts/handoff_ports.tcl
set check_name "HANDOFF LEF"

set lef_file $::env(CHECK_LEF)
foreach file [list $lef_file $::env(CHECK_DEF) $tech_lef] {
  if {![file readable $file]} {
    fail_check "cannot read $file"
  }
}
set layout [read_def_ports $::env(CHECK_DEF)]
dict with layout {}

# READ BACK
# The placer reads the abstract beside the technology LEF, as the chip's floorplan will.
if {[catch {read_lef $tech_lef; read_lef $lef_file} message]} {
  fail_check "read_lef: $message"
}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  fail_check "$lef_file holds no macro $design_top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::units}]
}

set faults {}
set master_width [microns [$master getWidth]]
set master_height [microns [$master getHeight]]
if {abs($master_width - $width) > 0.01 || abs($master_height - $height) > 0.01} {
  lappend faults "size $master_width by $master_height against the layout's $width by $height"
}

# PINS ON THEIR EDGES
# Each edge runs from its lower or left end, as in the pin plan of the floorplan settings. The notch pins
# stand one track inside the die, so a pin counts as on its edge within one pin length of it.
set edges [dict create \
  notch_top   [list y $notch_y x 0.0 $notch_x] \
  notch_right [list x $notch_x y 0.0 $notch_y] \
  right       [list x $width y 0.0 $height] \
  top         [list y $height x 0.0 $width]]
set tolerance 0.005
set reach $pin_length

set signal_pins 0
set supply_pins {}
set abstract_ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend abstract_ports $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {$boxes eq {}} {
    lappend faults "$name has no shape"
    continue
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} {
        lappend faults "supply pin $name has a shape on $layer"
      }
    }
    continue
  }

  incr signal_pins
  set group {}
  foreach {side start end layer patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group [list $side $start $end $layer]
      }
    }
  }
  if {$group eq {}} {
    lappend faults "$name is in no group of the pin plan"
    continue
  }
  lassign $group side start end layer
  lassign [dict get $edges $side] across position along low high
  foreach box $boxes {
    set shape_layer [[$box getTechLayer] getName]
    if {$shape_layer ne $layer} {
      lappend faults "$name on $shape_layer, planned on $layer"
    }
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {$across eq "x"} {
      set touches [expr {$x0 <= $position + $reach && $x1 >= $position - $reach}]
      set fraction [expr {(($y0 + $y1) / 2 - $low) / ($high - $low)}]
    } else {
      set touches [expr {$y0 <= $position + $reach && $y1 >= $position - $reach}]
      set fraction [expr {(($x0 + $x1) / 2 - $low) / ($high - $low)}]
    }
    if {!$touches || $fraction < $start - $tolerance || $fraction > $end + $tolerance} {
      lappend faults [format "%s at (%.2f %.2f) is not on the %s edge between %.2f and %.2f" \
        $name $x0 $y0 $side $start $end]
    }
  }
}

foreach port [dict keys $ports] {
  if {[lsearch -exact $abstract_ports $port] < 0} {
    lappend faults "port $port of the layout has no pin in the abstract"
  }
}
foreach supply {VDD VSS} {
  if {[lsearch -exact $supply_pins $supply] < 0} {
    lappend faults "no supply pin $supply"
  }
}

# OBSTRUCTIONS
# Every layer up to TopMetal1 carries the block's obstructions, and TopMetal2 is obstructed only over the
# notch, so the chip can route over the L there.
set obstruction_count [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstruction_count $layer
  if {$layer eq "TopMetal2" && ([microns [$box xMax]] > $notch_x + 0.001 || [microns [$box yMax]] > $notch_y + 0.001)} {
    lappend faults [format "TopMetal2 obstruction at (%.2f %.2f) lies over the L" [microns [$box xMin]] [microns [$box yMin]]]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstruction_count $layer]} {
    lappend faults "no obstruction on $layer"
  }
}

# RESULT
puts "abstract read-back: $lef_file"
puts [format "size %.2f by %.2f um, notch %.2f by %.2f um" $master_width $master_height $notch_x $notch_y]
puts "signal pins $signal_pins of [expr {[dict size $ports] - 2}] layout ports, supply pins [join $supply_pins {, }]"
puts "obstructions by layer: $obstruction_count"
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {$faults ne {}} {
  fail_check "[llength $faults] faults in $lef_file"
}
puts "$check_name PASS"
