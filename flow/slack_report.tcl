# SLACK REPORT
# One line a mode and clock: worst setup and its total at the slow corner, worst hold at each corner.
proc write_slack_report {stage} {
  set report [open $::results_dir/$stage.slack.rpt w]
  puts $report [format "%-6s %-12s %10s %10s %10s %10s" mode clock setup_ns tns_ns hold_slow hold_fast]
  set modes {func slow fast}
  if {[shift_mode_loaded]} {
    lappend modes shift shift_slow shift_fast
  }
  foreach {mode slow fast} $modes {
    set_mode $mode
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      set values {}
      foreach {delay scene} [list max $slow min $slow min $fast] {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
          lappend values [format %.3f [get_property [lindex $paths 0] slack]]
        } else {
          lappend values none
        }
      }
      set tns 0.0
      foreach path [find_timing_paths -path_group $clock -scenes $slow -sort_by_slack -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      lassign $values setup hold_slow hold_fast
      puts $report [format "%-6s %-12s %10s %10.3f %10s %10s" $mode $clock $setup $tns $hold_slow $hold_fast]
    }
  }
  set_mode func
  close $report
}
