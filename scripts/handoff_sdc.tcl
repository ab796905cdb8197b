source flow/config.tcl
source scripts/handoff_ports.tcl
set check_name "HANDOFF SDC"

set sdc_file $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set speed_grade $::env(CHECK_GRADE)
set grade_file constraints/grade_$speed_grade.sdc
set netlist_file $::env(CHECK_NETLIST)
foreach file [list $sdc_file $grade_file $netlist_file {*}$slow_libs] {
  if {![file readable $file]} {
    fail_check "cannot read $file"
  }
}

# TEXT
# The hand-off constraints must stand alone, so no command may read another file.
set faults {}
set handle [open $sdc_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {(^|[\s;\[])(source|read_sdc|include_file)\s} $line]} {
    lappend faults "line $number reads a file: [string trim $line]"
  }
}
close $handle

# FRESH SESSION
# The netlist of the hand-off is linked with the platform's LEF and the kit's slow libraries, and every
# file that the constraints try to source is recorded as they are read.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top

set sourced {}
rename source original_source
proc source {args} {
  lappend ::sourced [lindex $args end]
  uplevel 1 [list original_source {*}$args]
}
set ::clock_tree_built 1
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$stopped} {
  lappend faults "read_sdc stopped: $message"
}
rename source {}
rename original_source source

foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "message: [string trim $line]"
  }
}
foreach file $sourced {
  lappend faults "sourced $file"
}
set clock_count [llength [all_clocks]]
if {$clock_count == 0} {
  lappend faults "no clock defined"
}

# GRADE
# Every value of the grade's file must stand in the written constraints: in functional mode the clock periods,
# the setup uncertainties and the reset bound, and in both modes the data-net transition limit. A view written
# from the other grade's constraints differs in at least one of them.
source $grade_file
if {$grade(name) ne $speed_grade} {
  lappend faults "$grade_file names grade $grade(name)"
}
set handle [open $sdc_file]
set commands [split [regsub -all {\\\n\s*} [read $handle] " "] "\n"]
close $handle
proc written_value {pattern} {
  set values {}
  foreach command $::commands {
    if {[regexp $pattern $command -> value]} {
      lappend values $value
    }
  }
  return $values
}
set expected [list data_transition {^set_max_transition ([0-9.]+) \[current_design\]$}]
if {$mode eq "func"} {
  lappend expected ref_setup {^set_clock_uncertainty -setup ([0-9.]+) ref_clk$}
  foreach clock {smp_clk fe_smp_clk trig_clk} {
    lappend expected smp_setup "^set_clock_uncertainty -setup (\[0-9.\]+) $clock\$"
  }
  foreach clock {rdo_clk rdo_fwd_clk} {
    lappend expected rdo_setup "^set_clock_uncertainty -setup (\[0-9.\]+) $clock\$"
  }
  lappend expected reset_bound {^set_max_delay .*\[get_ports \{rst_n\}\].* ([0-9.]+)$}
}
set compared 0
foreach {key pattern} $expected {
  set values [written_value $pattern]
  if {[llength $values] != 1} {
    lappend faults "[llength $values] lines for grade($key) in $sdc_file"
  } elseif {abs([lindex $values 0] - $grade($key)) > 0.0005} {
    lappend faults "grade($key) is $grade($key) in $grade_file and [lindex $values 0] in $sdc_file"
  }
  incr compared
}
if {$mode eq "func"} {
  # A generated clock's period is known only once the timer has derived its waveform, which the report does.
  with_output_to_variable clock_report {report_clock_properties}
  foreach {clock ratio} {ref_clk 1 smp_clk 2 fe_smp_clk 2 trig_clk 2 rdo_clk 4 rdo_fwd_clk 4} {
    set clocks [get_clocks -quiet $clock]
    if {[llength $clocks] != 1} {
      lappend faults "no clock $clock"
      continue
    }
    set period [get_property $clocks period]
    if {abs($period - $ratio * $grade(ref_period)) > 0.0005 * $ratio} {
      lappend faults [format "%s period %.4f ns, not %d times grade(ref_period) %.3f ns" $clock $period $ratio $grade(ref_period)]
    }
    incr compared
  }
}

# RESULT
puts "constraints read-back: $sdc_file on $netlist_file, $mode mode, $speed_grade MHz grade"
puts "lines $number, clocks $clock_count, files sourced [llength $sourced], values of $grade_file compared $compared"
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {$faults ne {}} {
  fail_check "[llength $faults] faults in $sdc_file"
}
puts "$check_name PASS"
