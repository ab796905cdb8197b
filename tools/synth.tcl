# SETTINGS
# Words are NAME=VALUE settings followed by the RTL sources in reading order.
set sources {}
foreach word $argv {
  if {[regexp {^([A-Z]+)=(.*)$} $word -> name value]} {
    set setting($name) $value
  } else {
    lappend sources $word
  }
}
set out $setting(OUT)
file mkdir $out
set_thread_count $setting(THREADS)

# SIZING
# The channel count is the package's own, so the cell count names the size that was built.
set package [lsearch -inline -glob $sources *tugela_pkg.sv]
if {$package eq ""} {
  error "no package among the sources"
}
set handle [open $package]
set text [read $handle]
close $handle
if {![regexp {parameter int CHANNELS = ([0-9]+);} $text -> channels]} {
  error "no CHANNELS parameter in $package"
}
set handle [open [file join $out sources.f] w]
puts $handle [join $sources "\n"]
close $handle

# LIBRARIES
# Pads, fill, decap, antenna, delay, keeper, three-state, latch, clock-gate and scan cells are left to the RTL's
# own instances and to later flow steps.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set barred {
  sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sdf*
}

# GATING=1 frees the gate cell and lets synthesis gate enable registers of its own. It exists only for the bad
# input of the gate-count check (tests/cases/reset_sync_no_bypass.sv), since the design allows no such gate.
if {![info exists setting(GATING)]} {
  set setting(GATING) 0
}
if {$setting(GATING) ni {0 1}} {
  error "GATING must be 0 or 1, not '$setting(GATING)'"
}
if {$setting(GATING)} {
  set barred [lsearch -all -inline -not $barred sg13g2_slgcp_*]
}
read_liberty -dont_use $barred $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top tugela_fb $sources
read_sdc -read_dir /opt/signoff $setting(SDC)

# CLOCK GATES
# Every gate stands in the RTL as an instance of the kit's gate cell, and synthesis adds none of its own. The
# instances are held, so that a gate whose enable is constant still stays.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
if {$setting(GATING)} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
} else {
  set_clock_gating -off
}
proc gate_cells {masters} {
  set cells {}
  foreach master $masters {
    lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  }
  return $cells
}
set rtl_gates [gate_cells $gate_masters]
if {[llength $rtl_gates]} {
  set_dont_touch $rtl_gates
}

# SYNTHESIS
synthesize -stages [file join $out stages]

# The netlist must hold exactly the gates of the RTL.
set netlist_gates [gate_cells $gate_masters]
if {[llength $netlist_gates] != [llength $rtl_gates]} {
  error "the RTL has [llength $rtl_gates] clock gates and the netlist [llength $netlist_gates]"
}

# REPORTS
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 40 > [file join $out paths.txt]
report_checks -path_count 1000 -format end > [file join $out endpoints.txt]
report_cell_usage -flat > [file join $out cell_usage.txt]
report_self_check > [file join $out self_check.txt]

# CELL COUNT
# Buffers and tie cells are counted apart, as the sign-off size check leaves them out.
foreach kind {cells buffers inverters ties macros} {
  set count($kind) 0
}
set area 0.0
foreach cell [get_cells *] {
  incr count(cells)
  set master_area [get_property $cell area]
  if {$master_area ne ""} {
    set area [expr {$area + $master_area}]
  }
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} { incr count(buffers) }
  if {[get_property $cell is_inverter]} { incr count(inverters) }
  if {[string match sg13g2_tie* $master]} { incr count(ties) }
  if {[get_property $cell is_macro]} { incr count(macros) }
}
set count(registers) [llength [all_registers -cells]]
set count(clock_gates) [llength $netlist_gates]
set count(logic) [expr {$count(cells) - $count(buffers) - $count(ties)}]

set handle [open [file join $out cell_count.txt] w]
puts $handle "channels $channels"
foreach kind {cells logic buffers inverters ties registers clock_gates macros} {
  puts $handle "$kind $count($kind)"
}
puts $handle "area_um2 [format %.0f $area]"
close $handle

# NETLIST
write_netlist [file join $out tugela_fb.v]
write_register_record -flat [file join $out registers.tsv]
