# SPARE CELLS
# Clusters on a staggered grid over the rows, placed after the first global placement so that the stitch
# puts their flops on the chains. Each cluster is two rows high, flops and ties on one row and the gates
# on the other. Gates, diodes and ties are dont_touch; the flops stay free for the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

# Row segments with their span, so that a cluster point can be moved to the nearest place that rows cover.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$row getOrigin] 0] [$row getSpacing]]
}

proc segment_at {x y} {
  foreach segment $::segments {
    lassign $segment x0 y0 x1 y1
    if {$y == $y0 && $x >= $x0 && $x < $x1} {
      return $segment
    }
  }
  return {}
}

# Nearest pair of stacked rows that both hold a run of the given width centred near (x, y).
proc cluster_site {x y width} {
  set best {}
  set best_distance {}
  foreach segment $::segments {
    lassign $segment x0 y0 x1 y1 origin step
    if {$x1 - $x0 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set left [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
    if {$left + $width > $x1} {
      continue
    }
    set upper [segment_at $left $y1]
    if {$upper eq {} || [lindex $upper 2] < $left + $width} {
      continue
    }
    set distance [expr {abs($left + $width / 2 - $x) + abs($y1 - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $left $y0 $y1]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set flop_masters {}
set gate_masters {}
foreach {master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    if {$master eq $spare_flop_master} {
      lappend flop_masters $master
    } else {
      lappend gate_masters $master
    }
  }
}

proc run_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}
set cluster_width [expr {max([run_width $flop_masters] + 2 * [$high_master getWidth], [run_width $gate_masters])}]

# GRID
# Rows and columns are stretched to fit the core exactly. Odd rows are offset by half a column and
# carry one point more, pulled in a quarter column from each edge, so that the edges are covered too.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($spare_pitch * 1000)))}]
set grid_rows [expr {max(1, round($core_height / ($spare_pitch * 1000 * sqrt(3) / 2)))}]
set pitch [expr {$core_width / $columns}]
set row_pitch [expr {$core_height / $grid_rows}]
set clusters 0
set spare_cells 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set y [expr {int([$core yMin] + ($grid_row + 0.5) * $row_pitch)}]
  set points {}
  if {$grid_row % 2 == 0} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [expr {int([$core xMin] + ($column + 0.5) * $pitch)}]
    }
  } else {
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {[$core xMin] + $column * $pitch}]
      lappend points [expr {int(min(max($x, [$core xMin] + $pitch / 4), [$core xMax] - $pitch / 4))}]
    }
  }
  for {set grid_column 0} {$grid_column < [llength $points]} {incr grid_column} {
    set x [lindex $points $grid_column]
    lassign [cluster_site $x $y $cluster_width] site distance
    if {$site eq {} || $distance > $pitch * $spare_reach} {
      continue
    }
    lassign $site left lower_y upper_y
    set prefix "spare_${grid_row}_${grid_column}"

    # Ties first, then the flops, on the lower row; gates on the upper one.
    set low_tie [odb::dbInst_create $block $low_master ${prefix}_tie_low]
    set high_tie [odb::dbInst_create $block $high_master ${prefix}_tie_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [$low_tie findITerm L_LO] connect $low_net
    [$high_tie findITerm L_HI] connect $high_net
    set lower [list $low_tie $high_tie]
    set upper {}
    set kinds [dict create]
    foreach name [concat $flop_masters $gate_masters] {
      set master [$db findMaster $name]
      set kind [regsub {^sg13g2_} $name {}]
      set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        switch [$mterm getName] {
          CLK {$iterm connect $clock_net}
          RESET_B {$iterm connect $high_net}
          SCD - SCE {}
          default {
            if {$name ne "sg13g2_antennanp"} {
              $iterm connect $low_net
            }
          }
        }
      }
      if {$name eq $spare_flop_master} {
        # The output gets a net of its own, which the stitch carries on to the next flop of the chain.
        [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_${kind}_${number}_q]
        lappend lower $inst
      } else {
        lappend upper $inst
        $inst setDoNotTouch 1
      }
      incr spare_cells
    }
    foreach {cells row_y} [list $lower $lower_y $upper $upper_y] {
      set cell_x $left
      foreach inst $cells {
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x [[$inst getMaster] getWidth]
      }
    }
    foreach cell [list $low_tie $high_tie] {
      $cell setDoNotTouch 1
    }
    foreach net [list $low_net $high_net] {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}
puts "spare cells: $clusters clusters, $spare_cells cells and [expr {2 * $clusters}] ties"

# LEGALIZATION
# Every cell is legalized once, the spares with the rest, and the spares are then fixed so that later
# placement, repair and the tree work around them.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
