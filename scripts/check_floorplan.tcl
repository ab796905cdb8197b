set ::env(SYNTH_NETLIST) unused
set ::env(FLOW_SDC) unused
set ::env(LAYOUT_DIR) unused
set ::env(THREADS) 1
source flow/config.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc report {message} {
  puts "  $message"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc check_all {} {
  global macro_plan pin_plan

  # DESIGN
  set def_file $::env(CHECK_DEF)
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_def $def_file
  if {$::env(CHECK_FAULT) ne ""} {
    put_fault $::env(CHECK_FAULT)
  }
  set block [ord::get_db_block]

  # OUTLINE
  # The die polygon comes from the DEF text, since the database keeps only its bounding box here.
  set def_text [read [set handle [open $def_file]]]
  close $handle
  if {![regexp {DIEAREA([^;]*);} $def_text -> area_text]} {
    error "no DIEAREA in $def_file"
  }
  set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $area_text]
  set vertices {}
  foreach {whole x y} $points {
    lappend vertices [list $x $y]
  }
  if {[llength $vertices] != 6} {
    fail "die outline has [llength $vertices] vertices, expected an L of 6"
    return
  }
  set die_right 0
  set die_top 0
  foreach vertex $vertices {
    lassign $vertex x y
    set die_right [expr {max($die_right, $x)}]
    set die_top [expr {max($die_top, $y)}]
  }
  set notch_x -1
  set notch_y -1
  foreach vertex $vertices {
    lassign $vertex x y
    if {$x > 0 && $x < $die_right && $y > 0 && $y < $die_top} {
      set notch_x $x
      set notch_y $y
    }
  }
  if {$notch_x < 0 || [lsearch -exact $vertices [list 0 $notch_y]] < 0 || [lsearch -exact $vertices [list $notch_x 0]] < 0} {
    fail "die outline is not an L with its notch at the lower left: $vertices"
    return
  }
  report "die [um $die_right] x [um $die_top] um, notch [um $notch_x] x [um $notch_y] um"

  # UTILIZATION
  set core [$block getCoreArea]
  set margin_x [$core xMin]
  set margin_y [$core yMin]
  set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um $notch_x] * [um $notch_y]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  report [format "L core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * $utilization}]]
  lassign $::util_band low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f outside the band %.2f to %.2f" $utilization $low $high]
  }

  # MACROS
  # Found as the flow finds them: by master and hierarchy, in name order.
  set queues [find_macros $block $::queue_master $::queue_pattern]
  set hists [find_macros $block $::hist_master $::hist_pattern]
  set geometry [find_macros $block $::geometry_master $::geometry_pattern]
  set fifo [find_macros $block $::fifo_master $::fifo_pattern]
  set roles [dict create queue0 [lindex $queues 0] queue1 [lindex $queues 1] queue2 [lindex $queues 2] \
    queue3 [lindex $queues 3] hist0 [lindex $hists 0] hist1 [lindex $hists 1] \
    geometry [lindex $geometry 0] fifo [lindex $fifo 0]]
  if {[llength $queues] != 4 || [llength $hists] != 2 || [llength $geometry] != 1 || [llength $fifo] != 1} {
    fail "macros by query: [llength $queues] queues, [llength $hists] histogram, [llength $geometry] geometry, [llength $fifo] fifo"
    return
  }

  set macro_boxes {}
  foreach {role orientation facing} $macro_plan {
    set inst [$block findInst [dict get $roles $role]]
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $role]
    if {[$inst getOrient] ne $orientation} {
      fail "$role is [$inst getOrient], planned $orientation"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
      fail "$role origin $x $y is off the 5 nm manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax] || ([$box xMin] < $notch_x + $margin_x && [$box yMin] < $notch_y + $margin_y)} {
      fail "$role lies outside the L core"
    }
    set side [pin_side $inst]
    if {$side ne $facing} {
      fail "$role pins face $side, planned $facing"
    }
    report "$role [$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], pins $side"
  }
  foreach first $macro_boxes {
    foreach second $macro_boxes {
      lassign $first ax0 ay0 ax1 ay1 a
      lassign $second bx0 by0 bx1 by1 b
      if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        fail "macros $a and $b overlap"
      }
    }
  }

  # HALOS
  set halo [expr {round($::macro_halo * 1000) - 10}]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1 role
      if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
        if {$intruders < 5} {
          fail "cell [$inst getName] lies within the halo of $role"
        }
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells within macro halos"
  }

  # PIN SIDES
  set edges [dict create \
    notch_top [list 0 $notch_y $notch_x $notch_y] \
    notch_right [list $notch_x 0 $notch_x $notch_y] \
    right [list $die_right 0 $die_right $die_top] \
    top [list 0 $die_top $die_right $die_top]]
  set placed_ports [dict create]
  foreach {side start end layer patterns} $pin_plan {
    lassign [dict get $edges $side] x0 y0 x1 y1
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      dict set placed_ports $name $side
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set tolerance 1000
      if {$x0 == $x1} {
        set along [expr {double($y - $y0) / ($y1 - $y0)}]
        set on_edge [expr {abs($x - $x0) <= $tolerance}]
      } else {
        set along [expr {double($x - $x0) / ($x1 - $x0)}]
        set on_edge [expr {abs($y - $y0) <= $tolerance}]
      }
      if {!$on_edge || $along < $start - 0.01 || $along > $end + 0.01} {
        fail "port $name at [um $x] [um $y] is not on its stretch of the $side edge"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fail "port $name on [[$box getTechLayer] getName], planned $layer"
      }
    }
    report "$side edge: $count ports"
  }
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            fail "supply port [$bterm getName] on [[$box getTechLayer] getName], planned TopMetal1"
          }
        }
      }
    } elseif {![dict exists $placed_ports [$bterm getName]]} {
      fail "port [$bterm getName] belongs to no side"
    }
  }

  # SCAN CHAINS
  set scan_masters [dict values $::scan_map]
  set scan_flops [dict create]
  foreach inst $cells {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chained 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set in_term [$block findBTerm "$::scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      fail "chain $chain has no scan ports"
      continue
    }
    set net [$in_term getNet]
    set length 0
    set lockups 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      set next [shift_targets $net $out_term]
      if {[llength $next] != 1} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        fail "chain $chain splits or stops after $length flops, at net [$net getName] with loads [lrange $loads 0 5]"
        break
      }
      set target [lindex $next 0]
      if {$target eq "OUT"} {
        set ended 1
        break
      }
      set inst [$target getInst]
      if {[[$target getMTerm] getName] eq "SCD"} {
        if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
          fail "chain $chain passes [$inst getName] twice or a cell that is no scan flop"
          break
        }
        dict set scan_flops [$inst getName] 1
        incr length
      } else {
        incr lockups
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$ended} {
      report "chain $chain: $length flops, $lockups lockup latches"
      incr chained $length
    }
  }
  set loose [expr {[dict size $scan_flops] - $chained}]
  if {$loose} {
    fail "$loose scan flops on no chain"
  }
  if {[dict size $scan_flops] == 0} {
    fail "no scan flops"
  }

  # LAYERS
  if {$::max_signal_layer ne "Metal5" || [lsearch -exact $::signal_layers TopMetal1] >= 0} {
    fail "signal layers in the flow settings: $::signal_layers up to $::max_signal_layer"
  }
  foreach layer $::supply_layers {
    if {[lsearch {Metal1 Metal5 TopMetal1} $layer] < 0} {
      fail "supply layer $layer in the flow settings"
    }
  }

  # Straps and rails lie on the supply layers; via stacks pass the layers between them.
  set supply_shapes 0
  set bad_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr supply_shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers {}
          foreach via_box [$via getBoxes] {
            lappend layers [[$via_box getTechLayer] getName]
          }
          set allowed {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
        } else {
          set layers [list [[$box getTechLayer] getName]]
          set allowed $::supply_layers
        }
        foreach layer $layers {
          if {[lsearch -exact $allowed $layer] < 0} {
            if {$bad_shapes < 5} {
              fail "supply shape of [$net getName] on $layer"
            }
            incr bad_shapes
          }
        }
      }
    }
  }
  if {$supply_shapes == 0} {
    fail "no supply grid in the DEF"
  }
  report "$supply_shapes supply shapes"
}

proc find_macros {block master pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The side of the macro that holds the middle of its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set x [expr {($sum_x / $count - [$box xMin]) / [$box getDX]}]
  set y [expr {($sum_y / $count - [$box yMin]) / [$box getDY]}]
  if {$y < 0.1} {
    return down
  } elseif {$y > 0.9} {
    return up
  } elseif {$x < 0.1} {
    return left
  } elseif {$x > 0.9} {
    return right
  }
  return inside
}

# The next chain elements fed by a net: scan data inputs, lockup latches, or the scan output port,
# looking through the buffers and inverter pairs that repair put in.
proc shift_targets {net out_term} {
  set targets {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 500} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq [$out_term getName]} {
        lappend targets OUT
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend targets $iterm
      } elseif {[$master getName] eq $::lockup_master && $pin eq "D"} {
        lappend targets $iterm
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match sg13g2_inv_* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $targets
}

# FAULTS
# CHECK_FAULT puts one of these into the design before the checks, so each can be seen to fail.
proc put_fault {fault} {
  set block [ord::get_db_block]
  switch $fault {
    pin_side {
      set pin [lindex [[$block findBTerm rd_valid] getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set die [$block getDieArea]
      set x [expr {[$die xMax] / 2}]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {$x - 200}] [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]
      puts "fault: rd_valid moved to the top edge"
    }
    halo {
      set victim [lindex [$block getInsts] end]
      set macro [$block findInst [lindex [find_macros $block $::queue_master $::queue_pattern] 0]]
      lassign [$macro getOrigin] x y
      $victim setLocation [expr {$x + 1000}] [expr {$y - 10000}]
      puts "fault: [$victim getName] moved into a queue halo"
    }
    orientation {
      set macro [$block findInst [lindex [find_macros $block $::hist_master $::hist_pattern] 1]]
      $macro setPlacementStatus PLACED
      $macro setOrient MX
      puts "fault: hist1 flipped to MX"
    }
    chain {
      foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL"} {
          $scan_data disconnect
          puts "fault: scan input of [$inst getName] cut"
          break
        }
      }
    }
    default {
      error "unknown fault $fault"
    }
  }
}

# RUN
# A check that cannot run counts as failed.
if {![info exists ::env(CHECK_FAULT)]} {
  set ::env(CHECK_FAULT) ""
}
if {[catch check_all message]} {
  fail "check could not run: [string range $message 0 300]"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
