source flow/config.tcl

# INPUTS
# The starting layout (after the scan swap) is held to the target, and a later one is reported.
set layout_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {![file readable $layout_def] || [lsearch {start final} $stage] < 0} {
  puts "UTILIZATION FAIL: cannot read $layout_def as the $stage layout"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# L CORE
# The rows give the core's bounding box. The core keeps the die's margin all round, so its notch is the
# die's notch, the bounding box less the die polygon.
proc um2 {value} {
  return [expr {$value / 1.0e6}]
}

set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
set twice_area 0
for {set index 0} {$index < $count} {incr index} {
  set point [$points get $index]
  set next [$points get [expr {($index + 1) % $count}]]
  incr twice_area [expr {[$point x] * [$next y] - [$next x] * [$point y]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_area [expr {[$die area] - abs($twice_area) / 2}]
set core_area [um2 [expr {[$core area] - $notch_area}]]
if {$count < 4 || $core_area <= 0} {
  puts "UTILIZATION FAIL: no core in $layout_def"
  exit 1
}

# CELLS AND MACROS
# Fill and decap cells occupy no logic and are left out. Spare cells are counted apart, so that the
# utilization is that of the design's own cells.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]
            && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set spare_utilization [expr {100 * $spare_area / $core_area}]

# TARGET
# The outline was sized for 52%. The starting layout may lie 2 points either side, the change that a
# few percent of logic makes, before the outline must be set again.
set target 52.0
set tolerance 2.0
puts [format "%-6s %12s %12s %12s %8s %12s %9s  %s" stage core_um2 cells_um2 macros_um2 util_pct spares_um2 spare_pct layout]
puts [format "%-6s %12.0f %12.0f %12.0f %8.1f %12.0f %9.2f  %s" $stage $core_area $cell_area $macro_area $utilization \
  $spare_area $spare_utilization $layout_def]
if {$stage eq "final"} {
  puts [format "UTILIZATION REPORTED: %.1f%% at the end, against a start of %.0f%%" $utilization $target]
} elseif {abs($utilization - $target) <= $tolerance} {
  puts [format "UTILIZATION PASS: %.1f%% within %.0f points of %.0f%%" $utilization $tolerance $target]
} else {
  puts [format "UTILIZATION FAIL: %.1f%% is more than %.0f points from %.0f%%" $utilization $tolerance $target]
}
