source flow/config.tcl
set_thread_count $thread_count

set views_dir $results_dir/views
file mkdir $views_dir
set corner $::env(VIEW_CORNER)
set suffix $::env(VIEW_SUFFIX)
set stage $::env(VIEW_STAGE)

define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $results_dir/$stage.odb

# ABSTRACT AND NETLIST
# Written once, in the slow session of the 120 MHz grade. The obstructions are the block's own shapes,
# because a full cover of each occupied layer would also close TopMetal2 over the L.
if {$corner eq "slow" && $suffix eq ""} {
  write_abstract_lef $views_dir/$design_top.lef
  file copy -force $results_dir/$stage.v $views_dir/$design_top.v
}

# LIBERTY VIEW
# One corner a session: with both corners loaded, the fast view took the slow clock-to-output and hid hold
# misses at the top. The grade's functional constraints are those of the hand-off, without the driving cells,
# which would otherwise count into every arc of the clock port.
set mode_sdc $views_dir/${design_top}_func$suffix.sdc
set handle [open $mode_sdc]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $views_dir/${design_top}_view$suffix.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $handle
read_sdc $view_sdc
source $rc_file
set_propagated_clock [all_clocks]
read_spef $views_dir/${design_top}_$corner.spef

set library_name ${design_top}_$corner$suffix
write_timing_model -corner $corner -library_name $library_name $views_dir/$library_name.lib
report_clock_latency -digits 3
