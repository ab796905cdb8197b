source flow/config.tcl
set_thread_count $thread_count

set views_dir $results_dir/views
file mkdir $views_dir
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $results_dir/$stage.odb

# ABSTRACT AND NETLIST
# Written once. The obstructions are the block's own shapes, because a full cover of each occupied layer
# would also close TopMetal2 over the L.
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$design_top.lef
  file copy -force $results_dir/$stage.v $views_dir/$design_top.v
}

# LIBERTY VIEW
# One corner a session: with both corners loaded, the fast view took the slow clock-to-output and hid hold
# misses at the top. The constraints leave out the driving cells, which would otherwise count into every
# arc of the clock port.
set handle [open $results_dir/$stage.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $views_dir/${design_top}_view.sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $handle
read_sdc $views_dir/${design_top}_view.sdc
source $rc_file
set_propagated_clock [all_clocks]
read_spef $views_dir/${design_top}_$corner.spef

write_timing_model -corner $corner -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib
report_clock_latency -digits 3
