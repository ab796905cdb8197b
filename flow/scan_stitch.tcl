source flow/config.tcl
source flow/checkpoint.tcl
set_thread_count $thread_count
source flow/libraries.tcl
open_checkpoint 3_pdn

# FIRST PLACEMENT
# A placement without timing, only to give the chains their order.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density
source flow/spares.tcl

# SCAN FLOPS
set block [ord::get_db_block]
set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# A flop's domain is the clock net found by walking back through buffers, inverters and clock gates.
set clock_inputs {sg13g2_buf_* A sg13g2_inv_* A sg13g2_lgcp_* CLK sg13g2_slgcp_* CLK}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    set input {}
    foreach {pattern pin} $::clock_inputs {
      if {[string match $pattern $master]} {
        set input $pin
      }
    }
    if {$input eq {}} {
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [$net getName]
}

set domain_of [dict create]
set domain_flops [dict create]
foreach flop $flops {
  set root [clock_root $flop]
  dict set domain_of [$flop getName] $root
  dict lappend domain_flops $root $flop
}

# Each domain is named after the first clock defined on its root, for the chain list.
set clock_names [dict create]
foreach clock [all_clocks] {
  foreach source [get_full_name [get_property $clock sources]] {
    if {[string first / $source] >= 0} {
      set iterm [[$block findInst [file dirname $source]] findITerm [file tail $source]]
      set net [$iterm getNet]
    } else {
      set net [[$block findBTerm $source] getNet]
    }
    if {$net ne "NULL" && [dict exists $domain_flops [$net getName]] && ![dict exists $clock_names [$net getName]]} {
      dict set clock_names [$net getName] [get_name $clock]
    }
  }
}
foreach root [dict keys $domain_flops] {
  if {![dict exists $clock_names $root]} {
    set driver [net_driver [$block findNet $root]]
    dict set clock_names $root [expr {$driver eq "NULL" ? $root : [[$driver getInst] getName]}]
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop named as the first stage of a synchronizer cell, or whose data comes from a port, a tie or
# another domain's flop and whose output feeds only the data input of one flop of its own domain,
# is taken as a first stage. No chain ends on one.
proc is_first_stage {flop} {
  if {[regexp $::sync_first_stage [$flop getName]]} {
    return 1
  }
  set domain [dict get $::domain_of [$flop getName]]
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch {SCD SCE} [[$iterm getMTerm] getName]] < 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return 0
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $::domain_of [$next getName]] || [dict get $::domain_of [$next getName]] ne $domain} {
    return 0
  }
  set data_net [[$flop findITerm D] getNet]
  if {[llength [$data_net getBTerms]] > 0} {
    return 1
  }
  set driver [net_driver $data_net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[dict exists $::domain_of [$source getName]] && [dict get $::domain_of [$source getName]] ne $domain}]
}

# CHAIN ORDER
# Each domain gets whole chains, as many as keep the longest chain shortest, and its flops are cut
# along a snake of horizontal bands. Only with more domains than chains do they share chains, the
# largest first, with a lockup latch at each change.
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::scan_band_height * 1000))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc cut_evenly {members count} {
  set total [llength $members]
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count}]
    lappend pieces [lrange $members $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

set domains {}
dict for {root members} $domain_flops {
  lappend domains [list $root [llength $members]]
}
set domains [lsort -integer -decreasing -index 1 $domains]

set chains {}
if {[llength $domains] <= $scan_chain_count} {
  set shares [dict create]
  foreach item $domains {
    dict set shares [lindex $item 0] 1
  }
  for {set extra [llength $domains]} {$extra < $scan_chain_count} {incr extra} {
    set longest {}
    set longest_length 0
    foreach item $domains {
      lassign $item root size
      set length [expr {double($size) / [dict get $shares $root]}]
      if {$length > $longest_length} {
        set longest $root
        set longest_length $length
      }
    }
    dict incr shares $longest
  }
  foreach item $domains {
    set root [lindex $item 0]
    lappend chains {*}[cut_evenly [snake_order [dict get $domain_flops $root]] [dict get $shares $root]]
  }
} else {
  set sequence {}
  foreach item $domains {
    lappend sequence {*}[snake_order [dict get $domain_flops [lindex $item 0]]]
  }
  set chains [cut_evenly $sequence $scan_chain_count]
}

set first_stages 0
foreach flop $flops {
  incr first_stages [is_first_stage $flop]
}
puts "scan stitch: $first_stages synchronizer first stages kept off the chain ends"

set ordered {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $swap
  }
  lappend ordered $members
}
set chains $ordered
foreach item $domains {
  puts "scan domain [dict get $clock_names [lindex $item 0]]: [lindex $item 1] flops"
}

# STITCH
set tie_master [[ord::get_db] findMaster $tie_high_master]
set lockup [[ord::get_db] findMaster $lockup_master]
set lockup_count 0

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $results_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set shift_net [port_net "$scan_in_port\[$chain\]"]
  set previous NULL
  puts $chain_file "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] [llength $members]"
  foreach flop $members {
    if {$previous ne "NULL" && [dict get $domain_of [$flop getName]] ne [dict get $domain_of [$previous getName]]} {
      set latch_name "scan_lockup_$lockup_count"
      set latch [odb::dbInst_create $block $lockup $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set tie_net [odb::dbNet_create $block "${latch_name}_high"]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $shift_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set shift_net $latch_net
      puts $chain_file "  lockup $latch_name"
      incr lockup_count
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $shift_net
    set shift_net [[$flop findITerm Q] getNet]
    set previous $flop
    puts $chain_file "  [$flop getName] [dict get $clock_names [dict get $domain_of [$flop getName]]]"
  }

  # The port was tied low until now, through a port buffer from synthesis. The buffer and the tie go
  # when nothing else uses them.
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $shift_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set next_net "NULL"
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      set next_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
close $chain_file
puts "scan stitch: [llength $flops] flops in $scan_chain_count chains, $lockup_count lockup latches"

connect_supplies

save_checkpoint 4_scan_stitch
