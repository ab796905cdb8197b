source flow/config.tcl
source scripts/handoff_ports.tcl
set check_name "HANDOFF SPEF"

set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set layout_def $::env(CHECK_DEF)
set libraries [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach file [list $spef_file $layout_def {*}$libraries] {
  if {![file readable $file]} {
    fail_check "cannot read $file"
  }
}

# READ BACK
# The parasitics are read onto the final layout, and every driver must then carry them in full.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $layout_def
if {[catch {read_spef $spef_file} message]} {
  fail_check "read_spef: $message"
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_check "unparsed annotation report"
}
set net_count [llength [get_nets *]]

# A driver whose net has no load has no wire, so the extraction writes nothing for it. Only loaded nets
# must be annotated. The outputs of free spare gates are on no net at all.
set unloaded {}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq {} || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq {} ? {} : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne {} && ($net eq {} || $net eq "NULL")} {
    lappend unloaded $name
  } elseif {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet [get_name $net]]] == 0} {
    lappend unloaded $name
  } else {
    lappend missing $name
  }
}

# RESULT
puts "parasitics read-back: $spef_file at the $corner corner"
puts "nets $net_count, unannotated drivers $unannotated of which [llength $unloaded] drive no load, partially annotated $partial"
foreach name [lrange $missing 0 19] {
  puts "no parasitics: $name"
}
if {[llength $missing] > 0 || $partial > 0} {
  fail_check "[llength $missing] loaded nets without and $partial with partial parasitics in $spef_file"
}
puts "$check_name PASS"
