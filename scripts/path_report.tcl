set check_name "PATH REPORT"
set signoff_cells 1
source scripts/read_layout.tcl
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set views "parasitics $parasitics, cells $cell_library"

# PATH FIGURES
# The arrival at the start pin (clock latency and clock to output), the data path with its stages, the
# required time at the end, the largest stage and the share of
# buffers in it, so that the record can say what limits each path.
proc path_line {path} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path endpoint]
  set launch_clock [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]
  set launch_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set stages 0
  set buffers 0
  set largest 0.0
  set largest_cell ""
  set previous $launch_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      incr stages
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        incr buffers
      }
      if {$arrival - $previous > $largest} {
        set largest [expr {$arrival - $previous}]
        set largest_cell "[get_full_name $pin] ($cell)"
      }
    }
    set previous $arrival
  }
  set required [expr {$end_arrival + [get_property $path slack]}]
  return [list [get_full_name $start_pin] [get_full_name $end_pin] [get_name $launch_clock] [get_name $capture_clock] \
    [format %.3f [get_property $path slack]] [format %.3f $launch_arrival] [format %.3f [expr {$end_arrival - $launch_arrival}]] \
    [format %.3f $required] $stages $buffers [format %.3f $largest] $largest_cell]
}

# WORST PATHS
# Setup of the reference clock's own group at the slow corner, hold of every group at the fast corner.
# Recovery and removal sit in the asynchronous group, which the sign-off report lists apart.
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
if {$corner eq "slow"} {
  set delay max
  set groups {ref_clk}
} else {
  set delay min
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
}
set found {}
foreach group $groups {
  # A forwarded clock that captures nothing has no group of its own.
  if {[catch {find_timing_paths -path_group $group -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack} paths]} {
    continue
  }
  foreach path $paths {
    lappend found [path_line $path]
  }
}
set found [lrange [lsort -real -index 4 $found] 0 [expr {$count - 1}]]
if {[llength $found] == 0} {
  puts "PATH REPORT FAIL: no $delay paths found"
  exit 1
}
set columns {start end launch capture slack start_arrival data_delay required stages buffers largest_stage largest_cell}
if {$mode eq "func"} {
  puts "worst $delay paths at the $corner corner, $views"
  puts [join $columns "\t"]
  foreach line $found {
    puts [join $line "\t"]
  }
}

# WORST OF EACH CLOCK
puts "worst $delay path of each clock's group in mode $mode at the $corner corner, $views"
puts [join $columns "\t"]
foreach clock [all_clocks] {
  set group [get_name $clock]
  if {[catch {find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 -endpoint_path_count 1} paths]
      || [llength $paths] == 0} {
    puts "$group: no $delay path"
    continue
  }
  puts [join [path_line [lindex $paths 0]] "\t"]
}

# GATING CHECKS
# The enable's setup before the rising clock edge at each clock gate, and its hold after it, in this mode and
# corner. A design with gates and no gating path fails, as a check that found nothing.
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *] {
  lappend gate_pins [get_pins [get_full_name $gate]/GATE]
}
if {$gate_pins ne {}} {
  foreach check {max min} {
    set paths [find_timing_paths -to $gate_pins -path_delay $check -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "PATH REPORT FAIL: no gating $check paths to [llength $gate_pins] clock gates in mode $mode"
      exit 1
    }
    puts "worst gating [dict get {max setup min hold} $check] checks in mode $mode at the $corner corner,\
      [llength $gate_pins] gates, $views"
    puts [join $columns "\t"]
    foreach path $paths {
      puts [join [path_line $path] "\t"]
    }
  }
}
puts "PATH REPORT DONE"
