set check_name "CROSSING REPORT"
set signoff_cells 1
source scripts/read_layout.tcl

# PATH GROUPS
# One line per group in both directions between ref_clk and each clock divided from it, with the
# endpoint count and worst slack for setup and hold. A group without paths gets "none".
set table [open $::env(CHECK_TABLE) w]
puts $table "# The $corner corner was read from $layout_def with parasitics $parasitics and cells $cell_library."
foreach divided {smp_clk rdo_clk fe_smp_clk trig_clk rdo_fwd_clk} {
  foreach {launch capture} [list ref_clk $divided $divided ref_clk] {
    set line [list $launch $capture $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      set worst none
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend line [llength $paths] [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
    }
    puts $table [join $line "\t"]
    puts [join $line "\t"]
  }
}
close $table
puts "CROSSING SLACK DONE"
