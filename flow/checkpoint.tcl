# CHECKPOINTS
# Each stage ends with a database for the next stage and a DEF for the viewers and checks.
proc save_checkpoint {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_sdc $::results_dir/$name.sdc
}

proc open_checkpoint {name} {
  read_db $::results_dir/$name.odb
  read_constraints
  source $::rc_file
  set_dont_use $::dont_use_cells
}

# CONSTRAINTS
# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  read_mode_constraints func $::sdc_file
}

proc read_mode_constraints {mode file} {
  with_output_to_variable messages {
    read_sdc -mode $mode $file
  }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints in $file match nothing"
  }
}

# SHIFT MODE
# Behind the tree, the shift constraints join as a second mode, timed at both corners. The chains and the ring
# registers' exchanges with the reference domain are timed only there, where the gated trees had left hold
# 0.17 ns short. Shift hold gets a repair of its own after the functional one, with a margin of its own, so
# that each mode's margin can be set apart. The shift scenes exist before their constraints are read, so that
# the port budgets find the tree's arrival. Commands go back to the functional mode.
proc read_shift_constraints {} {
  set_mode shift
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {slow fast} {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [set ::${corner}_libs]
    }
  }
  read_mode_constraints shift $::shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
}

proc repair_shift_hold {} {
  repair_timing -hold -hold_margin $::shift_hold_margin {*}$::hold_repair_args
}

proc shift_mode_loaded {} {
  return [expr {"shift_fast" in [lmap scene [sta::scenes] {$scene name}]}]
}

proc read_corner_spef {file} {
  set scenes {slow fast}
  if {[shift_mode_loaded]} {
    lappend scenes shift_slow shift_fast
  }
  foreach scene $scenes {
    read_spef -corner $scene $file
  }
}

# PORT NETS
# The nets between the ports and their buffers are kept from timing repair, which once put a reset input's
# synchronizer ahead of its buffer while rebuffering the port. Antenna repair needs them free for its diodes.
proc hold_port_nets {hold} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      continue
    }
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $port_net setDoNotTouch $hold
    }
  }
}

# SUPPLIES
# Cells that a stage adds get their supply pins here, and a pin on no net stops the stage.
proc connect_supplies {} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins on no net"
  }
}
