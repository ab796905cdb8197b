# SCAN ENABLE TREE
# The enable reaches the flops and the clock gates through a tree of buffers, built on the placement
# that the cells keep. At each level the loads are split by location into groups that fill one buffer
# each, and the buffer stands at the middle of its group. Both modes hold scan_en constant, so the
# timer never sees these nets switch and repair would leave them as they come. The tree's nets are
# also kept from repair, which would otherwise rebuild it as long buffer chains.
set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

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

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Every enable pin is taken off its net. The buffers and inverters that fed those nets from the port
# go once nothing else loads them.
set scan_enable [port_net $scan_enable_port]
set items {}
set old_enable_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] < 0 && ![string match sg13g2_slgcp_* $master]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL" && $old_net ne $scan_enable && [lsearch -exact $old_enable_nets [$old_net getName]] < 0} {
    lappend old_enable_nets [$old_net getName]
  }
  $enable disconnect
  lassign [$inst getLocation] x y
  lappend items [list $enable $x $y]
}
set level 0
set tree_buffers 0
while {[llength $items] > $scan_tree_fanout} {
  set next {}
  foreach group [split_by_location $items $scan_tree_fanout] {
    # Buffer and net names differ, since a netlist reader refuses a cell named like a wire.
    set name "${level}_$tree_buffers"
    set master [lindex $scan_tree_buffers [expr {min($level, [llength $scan_tree_buffers] - 1)}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_buffer_$name]
    set net [odb::dbNet_create $block scan_enable_tree_$name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      [lindex $item 0] connect $net
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
puts "scan enable tree: $tree_buffers buffers in $level levels"

set removed 0
foreach name $old_enable_nets {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
      break
    }
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next_net
  }
}
puts "scan enable tree: $removed cells of the old gate enable net removed"
