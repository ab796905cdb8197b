set design_top tugela_fb
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist_file $::env(CHECK_NETLIST)
set sdc_file $::env(CHECK_SDC)
set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

proc fail {message} {
  puts "CROSSING SOURCES FAIL: $message"
  exit 1
}

foreach file [list $netlist_file $sdc_file {*}$libraries] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file

# REGISTERS LOADED AT ODD EDGES
# A sample or readout flop reads a reference register at an edge of both clocks. Simulation runs the divided
# clock's flops after the reference flops of that edge, and silicon with hold met samples the value from before
# it, so the two agree only if the register stands still across every edge of the divided clock. Each of these
# is loaded only at the edges that end even cycles, which no divided clock shares, and the RTL asserts it.
set allowed {
  {u_histogram.link_hold}
  {g_link\[[0-3]\].u_queue.room}
  {u_trigger.g_kind\[[01]\].events_seen\[[0-3]\]}
  {u_record_fifo.committed_seen\[[0-4]\]}
}

# The reference reset reaches the divided domains' reset synchronizers. It is released while the dividers are
# stopped, since they restart two edges after it.
set reset_source {u_clocks.u_ref_reset.u_sync.stage\[1\]}
set reset_sinks {u_clocks.u_(smp|rdo)_reset.u_sync.stage\[[01]\].*}

# PATHS FROM REF_CLK
# Every path, not only the worst to each endpoint, so that each source register is seen. A scan flop's scan data
# and scan enable pins are read only in shift mode, where every flop runs on ref_clk, so paths that end there are
# counted and left out.
set sources {}
set endpoints 0
set scan_ends 0
foreach capture {smp_clk rdo_clk} {
  set paths [find_timing_paths -from [get_clocks ref_clk] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set ends {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {/(SCD|SCE)$} $end]} {
      incr scan_ends
      continue
    }
    dict set ends $end 1
    if {[get_property $start is_port]} {
      set name [get_full_name $start]
    } else {
      set name [get_full_name [get_cells -of_objects $start]]
    }
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict lappend sources $name "$capture [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]"
  }
  puts "ref_clk to $capture: [llength $paths] paths into [dict size $ends] endpoints"
  incr endpoints [dict size $ends]
}
puts "$scan_ends paths into scan data and scan enable pins left out"
if {$endpoints == 0} {
  fail "no path from ref_clk into smp_clk or rdo_clk"
}

# VERDICT
set failures 0
dict for {name reads} $sources {
  set known 0
  foreach pattern $allowed {
    if {[regexp "^$pattern\$" $name]} {
      set known 1
    }
  }
  if {[regexp "^$reset_source\$" $name]} {
    set known 1
    foreach read $reads {
      if {![regexp "^$reset_sinks\$" [lindex $read 1]]} {
        set known 0
      }
    }
  }
  set captures [lsort -unique [lmap read $reads {lindex $read 0}]]
  if {$known} {
    puts [format "%-40s read by %s" $name [join $captures ", "]]
  } else {
    incr failures
    puts [format "%-40s read by %s, NOT LOADED ONLY AT ODD EDGES: %s" $name [join $captures ", "] \
      [join [lsort -unique [lmap read $reads {lindex $read 1}]] " "]]
  }
}
if {$failures > 0} {
  fail "$failures reference registers read by a divided clock may change at its edge"
}
puts "CROSSING SOURCES PASS: [dict size $sources] reference registers read by smp_clk and rdo_clk, each loaded only at odd edges"
