source flow/config.tcl
source scripts/handoff_ports.tcl
set check_name "HANDOFF SDC"

set sdc_file $::env(CHECK_SDC)
set netlist_file $::env(CHECK_NETLIST)
foreach file [list $sdc_file $netlist_file {*}$slow_libs] {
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

# RESULT
puts "constraints read-back: $sdc_file on $netlist_file"
puts "lines $number, clocks $clock_count, files sourced [llength $sourced]"
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {$faults ne {}} {
  fail_check "[llength $faults] faults in $sdc_file"
}
puts "$check_name PASS"
