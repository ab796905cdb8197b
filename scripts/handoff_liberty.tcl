source flow/config.tcl
source scripts/handoff_ports.tcl
set check_name "HANDOFF LIBERTY"

set lib_file $::env(CHECK_LIB)
set corner $::env(CHECK_CORNER)
set speed_grade $::env(CHECK_GRADE)
set grade_file constraints/grade_$speed_grade.sdc
set model_file $::env(CHECK_MODEL)
set sdc_file $::env(CHECK_SDC)
foreach file [list $lib_file $model_file $sdc_file $grade_file $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    fail_check "cannot read $file"
  }
}
set ports [dict get [read_def_ports $::env(CHECK_DEF)] ports]
dict unset ports VDD
dict unset ports VSS

# CLASSES OF PORTS
# Taken from the hand-off constraints of functional mode. Clocks on input ports must be clock pins, and
# generated clocks on output ports clock pins without arcs, because the clock trees lie inside the block.
# Ports held by case analysis have no arc, and inputs with a cut hold check (the asynchronous resets)
# have only their setup bound.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set commands [split [regsub -all {\\\n\s*} $sdc_text " "] "\n"]
proc ports_of {pattern {last 0}} {
  set names {}
  set found {}
  foreach command $::commands {
    if {[regexp $pattern $command]} {
      if {$last} {
        regexp {\[get_ports \{([^\}]*)\}\]\s*$} $command -> names
      } else {
        set names [lmap {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {set name}]
      }
      lappend found {*}$names
      set names {}
    }
  }
  return [lsort -unique $found]
}
set clock_ports [ports_of {^create_clock }]
set forwarded_ports [ports_of {^create_generated_clock } 1]
set constant_ports [ports_of {^set_case_analysis }]
set setup_only_ports [ports_of {^set_false_path -hold -from (?!.*-to )}]
if {$clock_ports eq {} || $forwarded_ports eq {}} {
  fail_check "no clock ports in $sdc_file"
}

# READ BACK
if {[catch {read_liberty $lib_file} message]} {
  fail_check "read_liberty: $message"
}
set cells [get_lib_cells -quiet */$design_top]
if {[llength $cells] != 1} {
  fail_check "$lib_file holds no single cell $design_top"
}
set cell [lindex $cells 0]

set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if {$to eq "NULL"} {
    continue
  }
  dict lappend arcs [$to name] [list [expr {$from eq "NULL" ? {} : [$from name]}] [$arc_set role]]
}

set faults {}
set counts [dict create]
foreach port [dict keys $ports] {
  set lib_pins [get_lib_pins -quiet [get_name $cell]/$port]
  if {[llength $lib_pins] != 1} {
    lappend faults "port $port has no pin"
    continue
  }
  set lib_pin [lindex $lib_pins 0]
  set direction [get_property $lib_pin direction]
  if {$direction ne [dict get $ports $port]} {
    lappend faults "$port is $direction in the view and [dict get $ports $port] in the layout"
  }
  set roles {}
  set related {}
  if {[dict exists $arcs $port]} {
    foreach arc [dict get $arcs $port] {
      lassign $arc from role
      lappend roles $role
      lappend related $from
    }
  }
  set related [lsort -unique $related]
  set roles [lsort -unique $roles]

  if {$port in $clock_ports} {
    set class clock
    set good [expr {[get_property $lib_pin is_clock] && $direction eq "input"}]
  } elseif {$port in $forwarded_ports} {
    set class forwarded
    set good [expr {[get_property $lib_pin is_clock] && $direction eq "output"}]
  } elseif {$port in $constant_ports} {
    set class constant
    set good [expr {$roles eq {}}]
  } elseif {$direction eq "input"} {
    set wanted [expr {$port in $setup_only_ports ? {setup} : {hold setup}}]
    set class [expr {$port in $setup_only_ports ? "setup only" : "input"}]
    set good [expr {$roles eq $wanted}]
  } else {
    set class output
    set good [expr {$roles eq {{Reg Clk to Q}}}]
  }
  foreach clock $related {
    if {$clock ni $clock_ports && $clock ne {}} {
      set good 0
    }
  }
  if {!$good} {
    lappend faults "$class port $port has arcs {$roles} from {$related}"
  }
  dict incr counts $class
}

# PULSE LINKS AGAINST THE FRONT-END MODEL
# The view relates the links to the ref_clk pin and the model to the fe_smp_clk pin, which the clock
# reaches between its earliest and latest insertion. Each figure of the model, which credits the common
# part of the two clock paths, must therefore lie between the view's figure moved by the earliest and
# by the latest insertion, within the rounding of the written values.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 1
  set index [expr {$open + 1}]
  while {$depth > 0} {
    set next_open [string first "\{" $text $index]
    set next_close [string first "\}" $text $index]
    if {$next_close < 0} {
      error "unbalanced group"
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set index [expr {$next_open + 1}]
    } else {
      incr depth -1
      set index [expr {$next_close + 1}]
    }
  }
  return [string range $text [expr {$open + 1}] [expr {$index - 2}]]
}

proc pin_body {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin"
  }
  return [group_body $text $start]
}

# Each timing group as {type early tables}, and each table as {template rows}.
proc timing_groups {body} {
  set groups {}
  set start 0
  while {[set start [string first "timing()" $body $start]] >= 0} {
    set group [group_body $body $start]
    incr start [string length $group]
    regexp {timing_type : (\w+);} $group -> type
    set tables [dict create]
    foreach {match name template values} [regexp -all -inline {(\w+)\((\w*)\)\s*\{\s*values\(([^;]*)\);} $group] {
      set rows {}
      foreach {quoted row} [regexp -all -inline {"([^"]*)"} $values] {
        lappend rows [split $row ","]
      }
      dict set tables $name [list $template $rows]
    }
    lappend groups [list $type [string match "*sdf_cond*" $group] $tables]
  }
  return $groups
}

# First row, at no input slew, interpolated in the second index where the table has one.
proc table_value {table load} {
  lassign $table template rows
  set row [lindex $rows 0]
  if {[llength $row] == 1} {
    return [lindex $row 0]
  }
  set index [dict get $::templates $template]
  for {set i 0} {$i < [llength $index] - 2 && $load > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $row $i]
  set y1 [lindex $row $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set handle [open $lib_file]
set lib_text [read $handle]
close $handle
set handle [open $model_file]
set model_text [read $handle]
close $handle

set templates [dict create]
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $lib_text] {
  if {[regexp {index_2\("([^"]*)"\)} $body -> index]} {
    dict set templates $name [split $index ","]
  }
}

set clock_body [pin_body $model_text fe_smp_clk]
if {![regexp {insertion_min : ([0-9.]+);} $clock_body -> insertion_min]
    || ![regexp {insertion_max : ([0-9.]+);} $clock_body -> insertion_max]} {
  fail_check "no insertion of fe_smp_clk in $model_file"
}
set rounding 0.001
set external_load 0.010
set compared 0
set credits {}

proc compare {port label model low high} {
  incr ::compared
  lappend ::credits [expr {$model - $low}]
  if {$model < $low - $::rounding || $model > $high + $::rounding} {
    lappend ::faults [format "%s %s: model %.4f outside %.4f to %.4f from the view" $port $label $model $low $high]
  }
}

foreach port [dict keys $ports] {
  if {![regexp {^pl(\d_valid|\d_data\[\d+\]|\d_ready|_sync)$} $port]} {
    continue
  }
  if {[catch {
    set view_groups [timing_groups [pin_body $lib_text $port]]
    set model_groups [timing_groups [pin_body $model_text $port]]
    set model_pin [pin_body $model_text $port]
  } message]} {
    lappend faults "pulse-link port $port: $message"
    continue
  }
  if {[dict get $ports $port] eq "input"} {
    foreach type {setup_rising hold_rising} {
      set view [lsearch -inline -index 0 $view_groups $type]
      set model [lsearch -inline -index 0 $model_groups $type]
      if {$view eq {} || $model eq {}} {
        lappend faults "$port has no $type arc in the view or the model"
        continue
      }
      foreach table {rise_constraint fall_constraint} {
        set view_value [table_value [dict get [lindex $view 2] $table] 0]
        set model_value [table_value [dict get [lindex $model 2] $table] 0]
        if {$type eq "setup_rising"} {
          compare $port "$type $table" $model_value [expr {$view_value + $insertion_min}] [expr {$view_value + $insertion_max}]
        } else {
          compare $port "$type $table" $model_value [expr {$view_value - $insertion_max}] [expr {$view_value - $insertion_min}]
        }
      }
    }
  } else {
    regexp {capacitance : ([0-9.]+);} [pin_body $lib_text $port] -> pin_capacitance
    set load [expr {$pin_capacitance + $external_load}]
    set model [lsearch -inline -index 0 $model_groups rising_edge]
    set late [lsearch -inline -index 1 [lsearch -all -inline -index 0 $view_groups rising_edge] 0]
    set early [lsearch -inline -index 1 [lsearch -all -inline -index 0 $view_groups rising_edge] 1]
    if {$model eq {} || $late eq {} || $early eq {}} {
      lappend faults "$port lacks its early or late clock-to-output arc in the view or the model"
      continue
    }
    foreach edge {rise fall} {
      set late_value [table_value [dict get [lindex $late 2] cell_$edge] $load]
      set early_value [table_value [dict get [lindex $early 2] cell_$edge] $load]
      set model_late [table_value [dict get [lindex $model 2] cell_$edge] $load]
      if {![regexp "min_$edge : (\[0-9.\]+);" $model_pin -> model_early]} {
        lappend faults "$port has no min_$edge in the model"
        continue
      }
      compare $port "late $edge" $model_late [expr {$late_value - $insertion_max}] [expr {$late_value - $insertion_min}]
      compare $port "early $edge" $model_early [expr {$early_value - $insertion_max}] [expr {$early_value - $insertion_min}]
    }
  }
}
if {$compared == 0} {
  lappend faults "no pulse-link figure compared"
}

# GRADE
# The timing model carries the constraints' data-net transition limit into the pins' max_transition, in full
# at the outputs and a little under it at the inputs, so the largest of them must be the grade's limit.
source $grade_file
if {$grade(name) ne $speed_grade} {
  lappend faults "$grade_file names grade $grade(name)"
}
set transitions [lmap {match value} [regexp -all -inline {max_transition : ([0-9.]+);} $lib_text] {set value}]
set largest_transition [expr {$transitions eq {} ? 0.0 : [tcl::mathfunc::max {*}$transitions]}]
if {abs($largest_transition - $grade(data_transition)) > $rounding} {
  lappend faults [format "largest max_transition %.4f ns against grade(data_transition) %.3f ns of %s" \
    $largest_transition $grade(data_transition) $grade_file]
}

# RESULT
puts "Liberty read-back: $lib_file at the $corner corner of the $speed_grade MHz grade, cell [get_name $cell]"
puts "ports by class: $counts"
puts "clock pins {$clock_ports}, forwarded clocks {$forwarded_ports}, constant {$constant_ports}, setup only {$setup_only_ports}"
puts [format "pulse links: %d figures against %s, insertion %.4f to %.4f ns, model above the lower bound by %.3f to %.3f ns" \
  $compared [file tail $model_file] $insertion_min $insertion_max \
  [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
puts [format "transition limits: %d pins, largest %.4f ns, grade %.3f ns" [llength $transitions] $largest_transition \
  $grade(data_transition)]
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {$faults ne {}} {
  fail_check "[llength $faults] faults in $lib_file"
}
puts "$check_name PASS"
