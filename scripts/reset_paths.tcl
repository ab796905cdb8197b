set design_top tugela_fb
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist_file $::env(CHECK_NETLIST)
set sdc_file $::env(CHECK_SDC)
set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

proc fail {message} {
  puts "RESET PATHS FAIL: $message"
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

# RESET ARCS
# The timer follows a flop's clear and set arcs only when asked. The resets get an input delay on the
# reference clock, so that every path from them to a macro's pin is a timed one that can be listed.
set sta_preset_clear_arcs_enabled 1
set reset_ports [get_ports {rst_n cfg_rst_n}]
if {[llength $reset_ports] != 2} {
  fail "the netlist lacks rst_n or cfg_rst_n"
}
set_input_delay 0 -clock [get_clocks ref_clk] $reset_ports

# MACROS
# The geometry SRAM keeps its contents over either reset, so no reset may reach its enable, write enable or
# address without a ref_clk edge between. The other SRAMs are emptied by a reset and are listed only to show
# that the search follows the clear arcs.
set kept_masters {RM_IHPSG13_1P_64x64_c2_bm_bist}
set control_patterns {A_MEN A_WEN A_REN A_ADDR* B_MEN B_WEN B_REN B_ADDR*}
set kept_pins 0
set kept_paths 0
set other_paths 0
set macro_count 0
foreach instance [get_cells -hierarchical *] {
  set master [get_property [get_lib_cells -of_objects $instance] name]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  incr macro_count
  set pins {}
  foreach pattern $control_patterns {
    foreach pin [get_pins -quiet [get_full_name $instance]/$pattern] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no control pins found on [get_full_name $instance]"
  }
  set kept [expr {[lsearch -exact $kept_masters $master] >= 0}]
  set reached 0
  foreach pin $pins {
    set paths [find_timing_paths -from $reset_ports -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      incr reached
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      if {$kept} {
        puts "reset reaches [get_full_name $pin] from $start without a clock edge"
        report_checks -from $reset_ports -to $pin -path_delay max -format full
      }
    }
  }
  puts [format "%-34s %-32s %s of %s control pins reached by a reset" [get_full_name $instance] $master $reached \
    [llength $pins]]
  if {$kept} {
    incr kept_pins [llength $pins]
    incr kept_paths $reached
  } else {
    incr other_paths $reached
  }
}

# VERDICT
if {$macro_count != 8} {
  fail "$macro_count SRAM instances found, not 8"
}
if {$kept_pins == 0} {
  fail "no instance of a macro whose contents a reset must keep"
}
if {$other_paths == 0} {
  fail "no reset path found into any SRAM's control pins, so the search did not follow the clear arcs"
}
if {$kept_paths > 0} {
  fail "$kept_paths control pins of a kept SRAM follow a reset without a clock edge"
}
puts "RESET PATHS PASS: no reset reaches the $kept_pins control pins of the geometry SRAM without a ref_clk edge"
