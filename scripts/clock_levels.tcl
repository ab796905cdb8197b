set check_name "CLOCK LEVELS"
source scripts/read_layout.tcl

# NOMINAL DELAYS
foreach edge {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$edge -$kind 1.0
  }
}
set block [ord::get_db_block]

# ROOTS
# The reference tree starts at its pin, the divided and ring trees at their test muxes. A mux's test input
# belongs to shift mode and is not followed.
set roots [list ref_clk [[$block findBTerm ref_clk] getNet]]
foreach {domain mux} {smp_clk u_clocks.u_smp_mux.u_cell rdo_clk u_clocks.u_rdo_mux.u_cell cfg_clk u_clocks.u_ring_mux.u_cell} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    puts "CLOCK LEVELS FAIL: no clock mux $mux"
    exit 1
  }
  lappend roots $domain [[$inst findITerm X] getNet]
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# WALK
# Level 0 holds the root delay buffers, level 1 the first buffer of the tree proper. The divider flops hang on
# the reference root as sources of the divided clocks and are not counted as sinks.
puts [format "%-8s %-6s %6s %9s %9s %9s" clock level cells min_ns mean_ns max_ns]
foreach {domain root} $roots {
  set frontier [list [list $root 0]]
  set levels [dict create]
  set sinks {}
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net level
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_clocks.u_*_mux.u_cell [$inst getName]]} {
        continue
      }
      # registers, latches and SRAMs by their masters, since the database marks no cell sequential here
      if {[regexp {^(sg13g2_(sdf|df|dlh|dll)|RM_)} $master]} {
        if {![string match u_clocks.u_divider.*_divided* [$inst getName]] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
          lappend sinks [arrival $iterm]
        }
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set next [expr {[string match *root_delay* [$inst getName]] ? 0 : $level + 1}]
      dict lappend levels $next [arrival $iterm]
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend frontier [list [$out getNet] $next]
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts "CLOCK LEVELS FAIL: $domain reaches no register"
    exit 1
  }
  dict set levels sinks $sinks
  foreach level [lsort -dictionary [dict keys $levels]] {
    set values [lsort -real [dict get $levels $level]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "%-8s %-6s %6d %9.3f %9.3f %9.3f" $domain $level [llength $values] [lindex $values 0] \
      [expr {$sum / [llength $values]}] [lindex $values end]]
  }
}
puts "CLOCK LEVELS DONE"
