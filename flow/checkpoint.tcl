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
  with_output_to_variable messages {
    read_sdc $::sdc_file
  }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints in $::sdc_file match nothing"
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
