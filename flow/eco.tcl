source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
set_thread_count $thread_count
source flow/libraries.tcl

set ::clock_tree_built 1
open_checkpoint 8_finish
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set rc_rules $platform_dir/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTED TIMING
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results_dir/$name.spef
  read_corner_spef $::results_dir/$name.spef
}

remove_fillers
extracted_timing 9_eco_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d pins over their slew limit" $setup_before $hold_before $slew_before]

proc shift_hold {} {
  set worst {}
  foreach scene {shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# CELL RECORD
# Master and place of every instance, so that the nets of new, resized and moved cells can be found.
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $record
}

# REPAIR
# Repairs run on the extracted wires, and only the nets of cells that changed are routed again. Unchanged
# cells are locked, so that only new and resized cells move in legalization. Hold under its margin counts
# as a miss, because sign-off reads the fast corner on minimum wires, which extraction here does not. The
# shift mode joins after the functional repair, with its own margin. Its parasitics come from the same
# extraction, so the nets of cells that the functional repair added are timed without wires there.
set before [cell_record]
hold_port_nets 1
global_route -start_incremental

# CLOCK-PIN SLEW
# The constraints hold every pin of the clock network to 0.3 ns, which the repair above does not reach, as
# the tree's nets are clock nets. The trunk delay buffers (sg13g2_buf_4) stand beside the trunk's driver and
# drive the long wire to the root of the tree, and on the layout of run R25 the root buffer's input of the
# reference tree read 0.303 ns at the slow corner in sign-off's extraction (maximum RC), where this stage's
# extraction reads 0.243 ns, and the roots of the readout and ring trees 0.295 and 0.289 ns (0.253 and
# 0.244 ns here). The line therefore lies at the limit over that ratio of 1.25, less 20 ps: the driver of
# every input pin of the clock network over it takes the next larger buffer, up to sg13g2_buf_16. The next
# pins read 0.211 ns and less here, behind clock gates. The nets stay as they are, so the extracted
# parasitics still hold for the repairs below.
set clock_slew_limit 0.3
set clock_extraction_ratio 1.25
set clock_slew_margin 0.02
set clock_buffer_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Input pins of the clock network over the line, with their slews and the instances that drive them.
proc clock_slew_readings {line} {
  set readings {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $line} {
      continue
    }
    set driver {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $other]]
    }
    lappend readings [list $slew [get_full_name $pin] $driver]
  }
  return [lsort -real -decreasing -index 0 $readings]
}

set clock_line [expr {$clock_slew_limit / $clock_extraction_ratio - $clock_slew_margin}]
set clock_resized 0
foreach reading [clock_slew_readings $clock_line] {
  lassign $reading slew pin driver
  set inst [expr {$driver eq {} ? "NULL" : [$block findInst $driver]}]
  set master [expr {$inst eq "NULL" ? {} : [[$inst getMaster] getName]}]
  set step [lsearch -exact $clock_buffer_steps $master]
  if {$step < 0 || $step == [llength $clock_buffer_steps] - 1} {
    puts [format "eco: clock pin %s reads %.3f ns, its driver %s has no larger step" $pin $slew $driver]
    continue
  }
  set larger [lindex $clock_buffer_steps [expr {$step + 1}]]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  incr clock_resized
  puts [format "eco: clock pin %s reads %.3f ns, %s from %s to %s" $pin $slew $driver $master $larger]
}
puts [format "eco: %d clock drivers resized for pins over %.3f ns" $clock_resized $clock_line]
# DATA SLEW
# Sign-off's extraction reads data slews up to an eighth above this stage's (0.702 against 0.629 ns on one net
# at 135 MHz), so the repair runs against the margined limit on every layout, not only when a pin is over the
# limit itself.
repair_design -slew_margin $slew_margin
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_before > 0} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
}
read_shift_constraints
read_corner_spef $results_dir/9_eco_before.spef
write_slack_report 9_eco_before
set shift_hold_before [shift_hold]
puts [format "eco: before, shift hold %.3f ns" $shift_hold_before]
if {$shift_hold_before < $shift_hold_margin} {
  repair_shift_hold
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    set changed 1
    break
  }
}

if {!$changed} {
  global_route -end_incremental
} else {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # ROUTE AND ANTENNAS
  # Rerouted long nets can break the antenna rules again, so repair and route alternate up to three times.
  hold_port_nets 0
  set antenna_diode sg13g2_antennanp
  detailed_route -droute_end_iter 64 -output_drc $results_dir/9_eco.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin 20
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -output_drc $results_dir/9_eco.drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  }
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $results_dir/9_eco.antenna.rpt]
set markers 0
if {[file exists $results_dir/9_eco.drc.rpt]} {
  set handle [open $results_dir/9_eco.drc.rpt]
  set markers [regexp -all -line {^ *violation type} [read $handle]]
  close $handle
}

# VIEWS
save_checkpoint 9_eco
write_verilog -remove_cells $fill_cells $results_dir/9_eco.v
extracted_timing 9_eco
write_slack_report 9_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d markers, %d antenna violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] $markers $antenna_count]

if {$markers > 0 || $antenna_count > 0} {
  error "eco route left $markers markers and $antenna_count antenna violations"
}
