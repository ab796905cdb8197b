source flow/config.tcl
source flow/checkpoint.tcl
source flow/slack_report.tcl
source flow/eco_config.tcl
set_thread_count $thread_count
source flow/libraries.tcl

set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rc_rules $platform_dir/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage 10_metal_eco
source $::env(ECO_PATCH_DIR)/patch.tcl

# GEOMETRY AND NETS
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.0f [expr {double($value) / $::units}]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::eco_buffer_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc driver_place {net} {
  set driver [net_driver $net]
  if {$driver ne {}} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc dict_get {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Nets that carry a signal unchanged: the net itself and those behind its buffers, each with its depth.
proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] [expr {$depth + 1}]]
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The net of a tree nearest to a place, with room for one more load. Port nets are taken only where the
# tree has nothing else, since the flow keeps the nets between ports and their buffers free of loads.
proc nearest_tap {trees place} {
  set best {}
  set best_distance {}
  foreach entry $trees {
    set net [lindex $entry 0]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [sink_count $net] >= $::eco_fanout_limit} {
      continue
    }
    if {[llength [$net getBTerms]] && [llength $trees] > 1} {
      continue
    }
    set nearest {}
    foreach iterm [$net getITerms] {
      set here [distance [centre [$iterm getInst]] $place]
      if {$nearest eq {} || $here < $nearest} {
        set nearest $here
      }
    }
    if {$nearest eq {}} {
      set nearest [distance [driver_place $net] $place]
    }
    if {$best_distance eq {} || $nearest < $best_distance} {
      set best $net
      set best_distance $nearest
    }
  }
  return $best
}

# BASE SLEW SURVEY
# The base's own long nets are timed on its extracted wires before the constraints are read, so that the
# nets that the scan controls hold constant get a transition too, as sign-off's electrical check gives
# them. A net over the margin gets a spare repeater with the patch's own.
set base_spef [file rootname $::env(ECO_BASE_DB)].spef
if {[file exists $base_spef]} {
  read_spef -corner slow $base_spef
} else {
  estimate_parasitics -placement
}
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [net_driver $net] eq {}} {
    continue
  }
  set xs {}
  set ys {}
  set clocked 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys] < $eco_repeater_distance * $units} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne {}} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $eco_slew_margin * $eco_slew_limit} {
    lappend slow_nets [list $net $worst]
  }
}
puts "eco: [llength $slow_nets] nets of the base over [format %.2f [expr {$eco_slew_margin * $eco_slew_limit}]] ns"

# CONSTRAINTS
read_constraints
source $rc_file
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
read_shift_constraints

# EDITS
# Spare gates and the tie nets are dont_touch, which every connection lifts for the moment of the change.
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && $net ne {}} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      set net_held([$other getName]) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch $net_held([$other getName])
    }
  }
  $inst setDoNotTouch $held
  touch $old
  touch $net
}

# Loads that the ECO puts on a net, the only ones that the repeaters move.
set new_loads [dict create]
proc new_load {iterm} {
  dict set ::new_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

proc new_net {name} {
  set candidate $name
  set index 0
  while {[$::block findNet $candidate] ne "NULL"} {
    set candidate ${name}_[incr index]
  }
  return [odb::dbNet_create $::block $candidate]
}

# SPARE INVENTORY
# A spare gate or buffer is free while its output drives no net, a spare flop while its data input sits on
# its cluster's tie, and a diode while it is on no net.
set free [dict create]
set cluster_ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $tie_high_master} {
    dict set cluster_ties $cluster 1 [[$inst findITerm L_HI] getNet]
    continue
  }
  if {[string match sg13g2_tielo $master]} {
    dict set cluster_ties $cluster 0 [[$inst findITerm L_LO] getNet]
    continue
  }
  set in_use 0
  if {$master eq $spare_flop_master} {
    set in_use [expr {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]}]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
          && ([$iterm isOutputSignal] || $master eq $eco_diode_master)} {
        set in_use 1
      }
    }
  }
  if {!$in_use} {
    dict lappend free $master $inst
  }
}
set free_before [dict create]
dict for {master insts} $free {
  dict set free_before $master [llength $insts]
}
puts "eco: free spares [join [lmap {m l} $free {format "%s %d" $m [llength $l]}] {, }]"

proc cluster_of {inst} {
  regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

# Nearest free spare of a kind, taken from the inventory.
proc take_spare {master place purpose} {
  set best {}
  set best_distance {}
  foreach inst [dict_get $::free $master {}] {
    set here [distance [centre $inst] $place]
    if {$best_distance eq {} || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq {} || $best_distance > $::eco_reach * $::units} {
    error "no free $master within [format %.0f $::eco_reach] um of ([um [lindex $place 0]], [um [lindex $place 1]]) for $purpose"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  dict incr ::taken $master
  return $best
}
set taken [dict create]

# LEAVES
# Each leaf names the signals of the base that carry it. The first that the layout still has gives the
# place that draws its loads; taps are chosen later among all of them, nearest to each load.
set leaf_trees [dict create]
set leaf_places [dict create]
set constant_leaves [dict create]
set new_leaves [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind detail
  switch $kind {
    base {
      set trees {}
      foreach source $detail {
        lassign $source type object pin
        if {$type eq "port"} {
          set bterm [$block findBTerm $object]
          set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
          set inst [$block findInst $object]
          if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            continue
          }
          set net [[$inst findITerm $pin] getNet]
        }
        if {$net eq "NULL"} {
          continue
        }
        lappend trees {*}[tree_nets $net]
        if {![dict exists $leaf_places $name]} {
          dict set leaf_places $name [driver_place $net]
        }
      }
      if {$trees eq {}} {
        error "leaf $name: none of its signals is in the layout"
      }
      dict set leaf_trees $name $trees
    }
    constant {
      dict set constant_leaves $name $detail
    }
    new {
      dict set new_leaves $name $detail
    }
  }
}

# OBJECTS
# Gates and new registers are placed where their connections pull them: fixed places of the leaves and of
# changed registers, and each other's current places. The new registers are taken first, then the gates,
# each from the nearest free spare of its kind.
set objects [dict create]
set net_members [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  dict set objects gate:$name [dict create master $master pins $pins]
  foreach {pin net} $pins {
    dict lappend net_members $net gate:$name
  }
}
set register_names [dict create]
foreach register $eco_registers {
  lassign $register key kind detail data clock reset
  if {$kind eq "new"} {
    set pins [list D $data]
    dict for {leaf register_key} $new_leaves {
      if {$register_key eq $key} {
        lappend pins Q $leaf
      }
    }
    dict set objects flop:$key [dict create master $spare_flop_master pins $pins]
    dict lappend net_members $data flop:$key
    dict set register_names $key flop:$key
  } else {
    set inst [$block findInst $detail]
    if {$inst eq "NULL"} {
      error "changed register $key: instance $detail is not in the layout"
    }
    dict lappend net_members $data fixed:[centre $inst]
  }
}
dict for {name register} $new_leaves {
  dict lappend net_members $name [dict get $register_names $register]
}
dict for {name place} $leaf_places {
  dict lappend net_members $name fixed:$place
}

# Clock roots of the new registers, and the trees below them.
set clock_trees [dict create]
foreach register $eco_registers {
  lassign $register key kind detail data clock reset
  if {$kind ne "new"} {
    continue
  }
  lassign $clock type object pin
  if {$type eq "port"} {
    set root [[$block findBTerm $object] getNet]
  } else {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      error "clock root $object of $key is not in the layout"
    }
    set root [[$inst findITerm $pin] getNet]
  }
  dict set clock_trees $key [tree_nets $root]
}

proc object_place {name places} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {pin net} [dict get $::objects $name pins] {
    foreach member [dict_get $::net_members $net {}] {
      if {$member eq $name} {
        continue
      }
      if {[string match fixed:* $member]} {
        set place [string range $member 6 end]
      } elseif {[dict exists $places $member]} {
        set place [dict get $places $member]
      } else {
        continue
      }
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set anchors [dict values $leaf_places]
foreach register $eco_registers {
  lassign $register key kind detail
  if {$kind eq "changed"} {
    lappend anchors [centre [$block findInst $detail]]
  }
}
set start [list [expr {int([::tcl::mathop::+ {*}[lmap place $anchors {lindex $place 0}]] / [llength $anchors])}] \
  [expr {int([::tcl::mathop::+ {*}[lmap place $anchors {lindex $place 1}]] / [llength $anchors])}]]
set places [dict create]
dict for {name object} $objects {
  dict set places $name $start
}
proc settle {places fixed rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name object} $::objects {
      if {[dict exists $fixed $name]} {
        continue
      }
      set place [object_place $name $places]
      if {$place ne {}} {
        dict set places $name $place
      }
    }
  }
  return $places
}

# Needs against the whole inventory first, so that a patch too large fails before any change.
set needs [dict create]
dict for {name object} $objects {
  dict incr needs [dict get $object master]
}
dict for {master count} $needs {
  if {$count > [llength [dict_get $free $master {}]]} {
    error "the patch needs $count $master and the layout has [llength [dict_get $free $master {}]] free"
  }
}

set assigned [dict create]
set fixed [dict create]
set places [settle $places $fixed 30]
set order [concat [lsort [lsearch -all -inline [dict keys $objects] flop:*]] [lsort [lsearch -all -inline [dict keys $objects] gate:*]]]
foreach name $order {
  set place [dict get $places $name]
  set inst [take_spare [dict get $objects $name master] $place $name]
  dict set assigned $name $inst
  dict set places $name [centre $inst]
  dict set fixed $name 1
  set places [settle $places $fixed 5]
}

# WIRE LENGTH
# The first choice is then improved by moves to free spares and swaps between objects of a kind, while the
# estimated wire falls. A leaf's wire runs to the nearest place where it can be tapped, and a flop whose
# clock must move counts its wire to the nearest net of its tree with room four times, because the clock
# transition limit keeps that branch short.
proc tap_points {trees clock} {
  set points {}
  foreach entry $trees {
    set net [lindex $entry 0]
    if {!$clock && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[sink_count $net] >= $::eco_fanout_limit || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
  }
  return [lrange $points 0 999]
}

set leaf_points [dict create]
dict for {name trees} $leaf_trees {
  dict set leaf_points $name [tap_points $trees 0]
}
set spare_clocks [dict create]
foreach inst [dict_get $free $spare_flop_master {}] {
  dict set spare_clocks [[[$inst findITerm CLK] getNet] getName] 1
}
set clock_points [dict create]
dict for {key tree} $clock_trees {
  set on_tree 0
  foreach entry $tree {
    if {[dict exists $spare_clocks [[lindex $entry 0] getName]]} {
      set on_tree 1
    }
  }
  if {!$on_tree} {
    dict set clock_points flop:$key [tap_points $tree 1]
  }
}

proc nearest_point {points place} {
  set best {}
  foreach point $points {
    set here [distance $point $place]
    if {$best eq {} || $here < $best} {
      set best $here
    }
  }
  return [expr {$best eq {} ? 0 : $best}]
}

proc net_cost {net places} {
  set xs {}
  set ys {}
  set leaf_cost 0
  foreach member [dict_get $::net_members $net {}] {
    if {[string match fixed:* $member]} {
      if {[dict exists $::leaf_points $net]} {
        continue
      }
      set place [string range $member 6 end]
    } else {
      set place [dict get $places $member]
      if {[dict exists $::leaf_points $net]} {
        incr leaf_cost [nearest_point [dict get $::leaf_points $net] $place]
        continue
      }
    }
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  if {[llength $xs] < 2} {
    return $leaf_cost
  }
  return [expr {$leaf_cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc object_nets {names} {
  set nets {}
  foreach name $names {
    foreach {pin net} [dict get $::objects $name pins] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc placement_cost {names places} {
  set cost 0
  foreach net [object_nets $names] {
    incr cost [net_cost $net $places]
  }
  foreach name $names {
    if {[dict exists $::clock_points $name]} {
      incr cost [expr {4 * [nearest_point [dict get $::clock_points $name] [dict get $places $name]]}]
    }
  }
  return $cost
}

set total_before [placement_cost [dict keys $objects] $places]
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  foreach name $order {
    set master [dict get $objects $name master]
    set own [dict get $places $name]
    set best_cost [placement_cost [list $name] $places]
    set best_move {}
    foreach inst [dict_get $free $master {}] {
      if {[distance [centre $inst] $own] > $eco_reach * $units} {
        continue
      }
      set trial [dict replace $places $name [centre $inst]]
      set cost [placement_cost [list $name] $trial]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_move [list free $inst]
      }
    }
    foreach other $order {
      if {$other eq $name || [dict get $objects $other master] ne $master} {
        continue
      }
      set pair [list $name $other]
      set before [placement_cost $pair $places]
      set trial [dict replace $places $name [dict get $places $other] $other $own]
      set gain [expr {$before - [placement_cost $pair $trial]}]
      if {$gain > 0 && [placement_cost [list $name] $places] - $gain < $best_cost} {
        set best_cost [expr {[placement_cost [list $name] $places] - $gain}]
        set best_move [list swap $other]
      }
    }
    if {$best_move eq {}} {
      continue
    }
    lassign $best_move kind target
    if {$kind eq "free"} {
      set old [dict get $assigned $name]
      dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $target] [list $old]]
      dict set assigned $name $target
      dict set places $name [centre $target]
    } else {
      set inst [dict get $assigned $name]
      dict set assigned $name [dict get $assigned $target]
      dict set assigned $target $inst
      dict set places $name [dict get $places $target]
      dict set places $target $own
    }
    incr moved
  }
  if {!$moved} {
    break
  }
}
puts "eco: estimated wire of the patch [um $total_before] um at first, [um [placement_cost [dict keys $objects] $places]] um after $pass passes"

# START OF THE METAL CHANGE
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# BASE SLEW REPAIR
# Every load of a slow net of the base moves behind a spare buffer taken next to its driver.
set slew_repairs {}
foreach entry $slow_nets {
  lassign $entry net worst
  set buffer [take_spare $eco_repeater_master [driver_place $net] "the slew of [$net getName]"]
  set output [new_net eco_slew_[llength $slew_repairs]]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [net_driver $net]]
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm X] $output
  foreach iterm $loads {
    reconnect $iterm $output
  }
  lappend slew_repairs [list [$buffer getName] [$net getName] [format %.3f $worst] [llength $loads]]
}

# NEW REGISTERS
# A taken flop keeps its instance name, stays on its scan chain and keeps its clock where its tree is the
# register's own. Its output net takes the register's name, by which equivalence pairs the two.
set clock_moves {}
set register_nets [dict create]
foreach register $eco_registers {
  lassign $register key kind detail data clock reset
  if {$kind ne "new"} {
    continue
  }
  set inst [dict get $assigned flop:$key]
  set place [centre $inst]
  set output [[$inst findITerm Q] getNet]
  if {[$block findNet $detail] ne "NULL"} {
    error "net $detail exists in the layout already"
  }
  # The layout keeps the brackets of a flattened register's name escaped, as the base's own nets do.
  $output rename [string map {[ \\[ ] \\]} $detail]
  touch $output
  dict set register_nets $key $output

  if {$reset ne {}} {
    set trees {}
    foreach source $reset {
      lassign $source type object pin
      if {$type eq "port"} {
        set net [[$block findBTerm $object] getNet]
      } else {
        set source_inst [$block findInst $object]
        if {$source_inst eq "NULL"} {
          continue
        }
        set net [[$source_inst findITerm $pin] getNet]
      }
      lappend trees {*}[tree_nets $net]
    }
    set tap [nearest_tap $trees $place]
    if {$tap eq {}} {
      error "no net of the reset of $key has room for one more load"
    }
    reconnect [$inst findITerm RESET_B] $tap
    new_load [$inst findITerm RESET_B]
  }

  set tree [dict get $clock_trees $key]
  set current [[$inst findITerm CLK] getNet]
  if {[lsearch -exact [lmap entry $tree {[lindex $entry 0] getName}] [$current getName]] < 0} {
    # The nearest net of the tree with room, measured to its nearest pin, keeps the new branch short.
    set best {}
    set best_distance {}
    foreach entry $tree {
      set net [lindex $entry 0]
      if {[sink_count $net] >= $eco_fanout_limit} {
        continue
      }
      set here [nearest_point [lmap iterm [$net getITerms] {centre [$iterm getInst]}] $place]
      if {$best_distance eq {} || $here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    if {$best eq {}} {
      error "no net of the clock tree of $key has room for one more sink"
    }
    lappend clock_moves [list [$inst getName] [$current getName] [$best getName] \
      "$key is clocked from [join [lrange $clock 1 end] /]" [um $best_distance]]
    reconnect [$inst findITerm CLK] $best
  }
}

# GATE OUTPUTS
# Every net of the mapping that a gate drives becomes a new net.
set mapped_nets [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [dict get $assigned gate:$name]
  foreach {pin net} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set created [new_net eco_[string trim $net _]]
      dict set mapped_nets $net $created
      reconnect [$inst findITerm $pin] $created
    }
  }
}

# LOADS
# Each load of a mapped net goes on its new net, its register's output, its cluster's tie or the nearest tap
# of its leaf with room.
proc attach {iterm net_name} {
  set inst [$iterm getInst]
  set place [centre $inst]
  if {[dict exists $::mapped_nets $net_name]} {
    set net [dict get $::mapped_nets $net_name]
  } elseif {[dict exists $::new_leaves $net_name]} {
    set net [dict get $::register_nets [dict get $::new_leaves $net_name]]
  } elseif {[dict exists $::constant_leaves $net_name]} {
    set value [dict get $::constant_leaves $net_name]
    if {[regexp {^spare_} [$inst getName]]} {
      set net [dict get $::cluster_ties [cluster_of $inst] $value]
    } else {
      set best {}
      dict for {cluster ties} $::cluster_ties {
        set tie [dict get $ties $value]
        set here [distance [driver_place $tie] $place]
        if {$best eq {} || $here < [lindex $best 1]} {
          set best [list $tie $here]
        }
      }
      set net [lindex $best 0]
    }
  } elseif {[dict exists $::leaf_trees $net_name]} {
    set net [nearest_tap [dict get $::leaf_trees $net_name] $place]
    if {$net eq {}} {
      error "no tap of leaf $net_name has room for one more load"
    }
  } else {
    error "mapped net $net_name has no driver"
  }
  if {[$iterm getNet] ne $net} {
    reconnect $iterm $net
    new_load $iterm
  }
}

foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [dict get $assigned gate:$name]
  foreach {pin net} $pins {
    if {![[$inst findITerm $pin] isOutputSignal]} {
      attach [$inst findITerm $pin] $net
    }
  }
}

# REGISTER INPUTS
# A changed register leaves its old input net, whose cone stays in place without this load.
foreach register $eco_registers {
  lassign $register key kind detail data clock reset
  if {$kind eq "new"} {
    attach [[dict get $assigned flop:$key] findITerm D] $data
  } else {
    attach [[$block findInst $detail] findITerm D] $data
  }
}

# REPEATERS
# A new load further than the repeater distance from a weak driver moves behind a spare buffer taken next to
# the driver. A buffer drives up to the repeater reach, and loads beyond it move behind the next buffer, taken
# part of the way towards them.
set repeaters {}
proc far_loads {net from limit} {
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::new_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        && [distance [centre [$iterm getInst]] $from] > $limit * $::units} {
      lappend far $iterm
    }
  }
  return $far
}

proc strong_driver {net} {
  set driver [net_driver $net]
  return [expr {$driver ne {} && [regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size] && $size >= 4}]
}

set pending [dict values $touched]
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
  set next {}
  foreach net $pending {
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial] || [string match spare_*_low [$net getName]]
        || [string match spare_*_high [$net getName]]} {
      continue
    }
    set from [driver_place $net]
    if {$from eq {}} {
      continue
    }
    set strong [strong_driver $net]
    set far [far_loads $net $from [expr {$strong ? $eco_repeater_reach : $eco_repeater_distance}]]
    if {$far eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set span [distance $from $target]
    set step [expr {$strong ? min(1.0, 0.75 * $eco_repeater_reach * $units / max($span, 1)) : 0.0}]
    set place [list [expr {int([lindex $from 0] + $step * ([lindex $target 0] - [lindex $from 0]))}] \
      [expr {int([lindex $from 1] + $step * ([lindex $target 1] - [lindex $from 1]))}]]
    set buffer [take_spare $eco_repeater_master $place "a repeater of [$net getName]"]
    set output [new_net eco_repeater_[llength $repeaters]]
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $output
    foreach iterm $far {
      reconnect $iterm $output
    }
    new_load [$buffer findITerm A]
    lappend repeaters [list [$buffer getName] [$net getName] [llength $far] [um $span]]
    lappend next $output
  }
  set pending $next
}

# ROUTE
# Only the nets whose pins changed lose their wires. The router then rebuilds them from the incremental
# global route, and may move neighbouring wires to make room.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $results_dir/$stage.congestion.rpt

set route_args [list -droute_end_iter 64 -output_drc $results_dir/$stage.drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
detailed_route {*}$route_args

# ANTENNAS
# A net that breaks the antenna rules gets a spare diode near the load furthest from its driver, and is
# routed again.
set diodes {}
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
  set violating {}
  dict for {name net} $touched {
    if {[$net getSigType] ni {CLOCK POWER GROUND} && [check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  if {$violating eq {}} {
    break
  }
  global_route -start_incremental
  foreach net $violating {
    set from [driver_place $net]
    set furthest {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ($furthest eq {} || [distance [centre [$iterm getInst]] $from] > [lindex $furthest 1])} {
        set furthest [list $iterm [distance [centre [$iterm getInst]] $from]]
      }
    }
    set diode [take_spare $eco_diode_master [centre [[lindex $furthest 0] getInst]] "the antenna of [$net getName]"]
    foreach iterm [$diode getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm $net
      }
    }
    lappend diodes [list [$diode getName] [$net getName]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# CHECKS
set antenna_count [check_antennas -report_file $results_dir/$stage.antenna.rpt]
set markers 0
if {[file exists $results_dir/$stage.drc.rpt]} {
  set handle [open $results_dir/$stage.drc.rpt]
  set markers [regexp -all -line {^ *violation type} [read $handle]]
  close $handle
}
set placement_fault [catch {check_placement -verbose -report_file_name $results_dir/$stage.placement.rpt} message]
if {$placement_fault} {
  puts "eco: placement check: $message"
}

# RECORD
# The clock moves are the exceptions of the frozen clock tree in the sign-off configuration.
set handle [open $results_dir/$stage.clock_moves.txt w]
foreach move $clock_moves {
  lassign $move inst old new reason length
  puts $handle [format "%s\t%s\t%s\t%s\t%s" $inst $old $new $reason $length]
}
close $handle

set handle [open $results_dir/$stage.spares.txt w]
puts $handle [format "%-18s %6s %6s %6s" cell before taken after]
dict for {master count} $free_before {
  puts $handle [format "%-18s %6d %6d %6d" $master $count [dict_get $taken $master 0] [llength [dict_get $free $master {}]]]
}
puts $handle ""
foreach name [lsort [dict keys $assigned]] {
  puts $handle [format "%-40s %s" $name [[dict get $assigned $name] getName]]
}
foreach repeater $repeaters {
  puts $handle "repeater [join $repeater { }]"
}
foreach diode $diodes {
  puts $handle "diode [join $diode { }]"
}
foreach repair $slew_repairs {
  puts $handle "slew [join $repair { }]"
}
close $handle

# VIEWS
save_checkpoint $stage
write_verilog -remove_cells $fill_cells $results_dir/$stage.v
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/$stage.spef
read_corner_spef $results_dir/$stage.spef
write_slack_report $stage
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: %d spares taken, %d clock pins moved, %d repeaters, %d slew repairs, %d diodes, %d nets routed again" \
  [::tcl::mathop::+ 0 {*}[dict values $taken]] [llength $clock_moves] [llength $repeaters] [llength $slew_repairs] \
  [llength $diodes] [dict size $touched]]
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d markers, %d antenna violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] $markers $antenna_count]

if {$markers > 0 || $antenna_count > 0 || $placement_fault} {
  error "metal eco left $markers route markers, $antenna_count antenna violations and [expr {$placement_fault ? "a" : "no"}] placement fault"
}
