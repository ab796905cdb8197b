source flow/config.tcl

# INPUTS
set layout_def $::env(CHECK_DEF)
set inventory_file $::env(CHECK_INVENTORY)
set reach_limit $::env(CHECK_REACH_UM)
if {![file readable $layout_def]} {
  puts "SPARE REPORT FAIL: cannot read $layout_def"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# SPARES BY CLUSTER
# A spare gate is taken once its output drives a net, a spare flop once its data input leaves the
# cluster's tie.
proc um {value} {
  return [expr {$value / 1000.0}]
}

set kinds [dict create]
set clusters [dict create]
set inventory {}
set spare_area 0.0
set own_area 0.0
set own_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]
      || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} $name -> grid_row grid_column]} {
    set own_area [expr {$own_area + $area}]
    lappend own_cells $inst
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  lassign [$inst getLocation] x y
  set state free
  if {[string match sg13g2_tie* [$master getName]]} {
    set state tie
  } elseif {[$inst findITerm D] ne "NULL"} {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL" && ![string match spare_*_low [$data_net getName]]} {
      set state taken
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set state taken
      }
    }
  }
  set kind [$master getName]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [dict create free 0 taken 0 tie 0]
  }
  dict with kinds $kind {
    incr $state
  }
  dict lappend clusters "${grid_row}_${grid_column}" [list $x $y]
  lappend inventory [format "%-34s %-18s %10.2f %10.2f  %s" $name $kind [um $x] [um $y] $state]
}
if {[dict size $clusters] == 0} {
  puts "SPARE REPORT FAIL: no spare cells in $layout_def"
  exit 1
}

# CLUSTER CENTRES
set centres {}
dict for {cluster places} $clusters {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# REACH
# Distance from each of the design's own cells to the nearest cluster centre. Rows narrower than a
# cluster, such as the strip between the notch and the nearest queue's halo, cannot hold one, so their
# cells are reported apart from the limit.
set cluster_width [expr {40 * 1000}]
set narrow_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $cluster_width} {
    lappend narrow_rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
proc in_narrow_row {x y} {
  foreach row $::narrow_rows {
    lassign $row x0 y0 x1
    if {$y == $y0 && $x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}

set distances {}
set narrow_distances {}
foreach inst $own_cells {
  lassign [$inst getLocation] x y
  set nearest {}
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {[in_narrow_row $x $y]} {
    lappend narrow_distances $nearest
  } else {
    lappend distances $nearest
  }
}
set narrow_worst [expr {[llength $narrow_distances] ? [um [tcl::mathfunc::max {*}$narrow_distances]] : 0.0}]
set distances [lsort -real $distances]
set count [llength $distances]
set worst [um [lindex $distances end]]
set p99 [um [lindex $distances [expr {int(0.99 * ($count - 1))}]]]
set median [um [lindex $distances [expr {($count - 1) / 2}]]]

# REPORT
set file [open $inventory_file w]
puts $file [format "%-34s %-18s %10s %10s  %s" instance cell x_um y_um state]
foreach line [lsort $inventory] {
  puts $file $line
}
close $file

puts "spare cells in $layout_def: [dict size $clusters] clusters, inventory in $inventory_file"
puts [format "%-18s %6s %6s %6s" cell free taken tie]
set total 0
set taken_total 0
dict for {kind counts} $kinds {
  puts [format "%-18s %6d %6d %6d" $kind [dict get $counts free] [dict get $counts taken] [dict get $counts tie]]
  incr total [expr {[dict get $counts free] + [dict get $counts taken]}]
  incr taken_total [dict get $counts taken]
}
puts [format "spares: %d cells (%d taken, %d free) and %d ties, %.0f um2, against %d own cells of %.0f um2 (%.2f%% of cells, %.2f%% of area)" \
  $total $taken_total [expr {$total - $taken_total}] [expr {[llength $inventory] - $total}] $spare_area [llength $own_cells] \
  $own_area [expr {100.0 * [llength $inventory] / [llength $own_cells]}] [expr {100.0 * $spare_area / $own_area}]]
puts [format "reach from own cells to the nearest cluster: median %.0f um, 99%% %.0f um, worst %.0f um, limit %.0f um" \
  $median $p99 $worst $reach_limit]
puts [format "cells in rows narrower than a cluster: %d, worst reach %.0f um, not held to the limit" \
  [llength $narrow_distances] $narrow_worst]
if {$worst <= $reach_limit} {
  puts "SPARE REPORT PASS"
} else {
  puts "SPARE REPORT FAIL: a cell lies [format %.0f $worst] um from the nearest cluster"
}
