source flow/config.tcl
source flow/checkpoint.tcl
set_thread_count $thread_count

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $netlist_file
link_design $design_top
read_constraints
source $rc_file
set_dont_use $dont_use_cells

# L OUTLINE
# The die and core are one polygon each, so rows exist only in the L.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set row_height 3.78
set site_width 0.48
set core_left [snap $core_margin $site_width]
set core_bottom [snap $core_margin $row_height]
set core_right [snap [expr {$die_width - $core_margin}] $site_width]
set core_top [snap [expr {$die_height - $core_margin}] $row_height]
set inner_x [snap [expr {$notch_width + $core_margin}] $site_width]
set inner_y [snap [expr {$notch_height + $core_margin}] $row_height]

set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set notch_x [expr {$inner_x - $core_left}]
set notch_y [expr {$inner_y - $core_bottom}]

initialize_floorplan -site $site_name \
  -die_area [list 0 $notch_y $notch_x $notch_y $notch_x 0 $die_right 0 $die_right $die_top 0 $die_top] \
  -core_area [list $core_left $inner_y $inner_x $inner_y $inner_x $core_bottom $core_right $core_bottom \
    $core_right $core_top $core_left $core_top]

# TRACKS
# Cell pins sit on a 0.48 by 0.42 grid, which the kit's own track offsets miss.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc find_macros {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc expect_count {names count role} {
  if {[llength $names] != $count} {
    error "found [llength $names] $role macros, expected $count: $names"
  }
}

set queues [find_macros $queue_master $queue_pattern]
expect_count $queues 4 queue
set hists [find_macros $hist_master $hist_pattern]
expect_count $hists 2 histogram
set geometry [find_macros $geometry_master $geometry_pattern]
expect_count $geometry 1 geometry
set fifo [find_macros $fifo_master $fifo_pattern]
expect_count $fifo 1 fifo

set roles [dict create \
  queue0 [lindex $queues 0] queue1 [lindex $queues 1] queue2 [lindex $queues 2] queue3 [lindex $queues 3] \
  hist0 [lindex $hists 0] hist1 [lindex $hists 1] geometry [lindex $geometry 0] fifo [lindex $fifo 0]]

set queue_width [expr {[[[ord::get_db] findMaster $queue_master] getWidth] / 1000.0}]
set queue_height [expr {[[[ord::get_db] findMaster $queue_master] getHeight] / 1000.0}]
set hist_width [expr {[[[ord::get_db] findMaster $hist_master] getWidth] / 1000.0}]
set hist_height [expr {[[[ord::get_db] findMaster $hist_master] getHeight] / 1000.0}]
set geometry_width [expr {[[[ord::get_db] findMaster $geometry_master] getWidth] / 1000.0}]
set geometry_height [expr {[[[ord::get_db] findMaster $geometry_master] getHeight] / 1000.0}]

# Queue pair above the notch, pins facing their channel
set queue0_y [expr {$inner_y + $macro_halo}]
set queue1_y [expr {$queue0_y + $queue_height + $queue_channel}]

# Queue pair standing beside the notch, pins facing their channel
# Turned by a quarter, a queue's periphery supply pins (VDD!) form a band along its pin edge that
# only the vertical TopMetal1 straps can reach, so each queue moves to the nearest place where a
# power strap runs down the middle of that band.
set periphery_depth 0
foreach pin [[[[ord::get_db] findMaster $queue_master] findMTerm VDD!] getMPins] {
  foreach box [$pin getGeometry] {
    if {[$box yMax] - [$box yMin] < [[[ord::get_db] findMaster $queue_master] getHeight]} {
      set periphery_depth [expr {max($periphery_depth, [$box yMax] / 1000.0)}]
    }
  }
}

proc align_to_power_strap {x band_middle} {
  set offset [expr {$x + $band_middle - $::core_left - $::top_strap_pitch / 2}]
  set shift [expr {round($offset / $::top_strap_pitch) * $::top_strap_pitch - $offset}]
  return [snap [expr {$x + $shift}] $::site_width]
}

set queue2_x [align_to_power_strap [expr {$inner_x + $macro_halo}] [expr {$queue_height - $periphery_depth / 2}]]
set queue3_x [align_to_power_strap [expr {$queue2_x + $queue_height + $queue_channel}] [expr {$periphery_depth / 2}]]
puts "queue2 at $queue2_x, queue3 at $queue3_x, periphery band $periphery_depth um"

# Histogram pair with its channel in line with the queue channel
set hist_x [expr {$core_left + $queue_width + $merge_gap}]
set hist0_y [expr {$queue0_y + $queue_height - $hist_height}]
set hist1_y [expr {$hist0_y + $hist_height + $hist_channel}]

set locations [dict create \
  queue0 [list $core_left $queue0_y] \
  queue1 [list $core_left $queue1_y] \
  queue2 [list $queue2_x $core_bottom] \
  queue3 [list $queue3_x $core_bottom] \
  hist0 [list $hist_x $hist0_y] \
  hist1 [list $hist_x $hist1_y] \
  geometry [list [expr {$core_right - $geometry_width - 1}] [expr {$core_top - $geometry_height - 1}]] \
  fifo [list [expr {$core_right - $hist_width - 1}] $core_bottom]]

foreach {role orientation facing} $macro_plan {
  set name [dict get $roles $role]
  place_macro -macro_name $name -location [dict get $locations $role] -orientation $orientation
}

# Placement snaps each macro to the tracks, so check that it stayed inside the L core.
foreach {role orientation facing} $macro_plan {
  set box [[[ord::get_db_block] findInst [dict get $roles $role]] getBBox]
  if {[$box xMin] < $core_left * 1000 || [$box yMin] < $core_bottom * 1000
      || [$box xMax] > $core_right * 1000 || [$box yMax] > $core_top * 1000
      || ([$box xMin] < $inner_x * 1000 && [$box yMin] < $inner_y * 1000)} {
    error "macro $role lies outside the L core"
  }
}

# HALOS
# Each macro keeps a placement blockage of one halo all round it.
foreach {role orientation facing} $macro_plan {
  set inst [[ord::get_db_block] findInst [dict get $roles $role]]
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max(0, [$box xMin] / 1000.0 - $macro_halo)}] [expr {max(0, [$box yMin] / 1000.0 - $macro_halo)}] \
    [expr {min($die_right, [$box xMax] / 1000.0 + $macro_halo)}] [expr {min($die_top, [$box yMax] / 1000.0 + $macro_halo)}]]
}

# Rows stop one halo short of each macro, so rails and cells keep clear of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each group is spread evenly along its stretch of edge, on the routing tracks.
set edges [dict create \
  notch_top [list 0 $notch_y $notch_x $notch_y] \
  notch_right [list $notch_x 0 $notch_x $notch_y] \
  right [list $die_right 0 $die_right $die_top] \
  top [list 0 $die_top $die_right $die_top]]

proc place_pin_group {edge start end layer patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    set matched [lsort -dictionary $matched]
    if {$matched eq {}} {
      error "pin pattern $pattern matches no port"
    }
    lappend ports {*}$matched
  }
  lassign $edge x0 y0 x1 y1
  set count [llength $ports]
  set step [expr {($end - $start) / max(1, $count - 1)}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0 * 2}]
  set index 0
  foreach port $ports {
    set fraction [expr {$start + $index * $step}]
    if {$x0 == $x1} {
      set y [snap [expr {$y0 + $fraction * ($y1 - $y0)}] $::track_pitch_y]
      place_pin -pin_name $port -layer $layer -location [list $x0 $y] -pin_size [list $::pin_length $width]
    } else {
      set x [snap [expr {$x0 + $fraction * ($x1 - $x0)}] $::track_pitch_x]
      place_pin -pin_name $port -layer $layer -location [list $x $y0] -pin_size [list $width $::pin_length]
    }
    incr index
  }
}

foreach {side start end layer patterns} $pin_plan {
  place_pin_group [dict get $edges $side] $start $end $layer $patterns
}

# Pins are centred on their edge, so on the notch edges half of each pin lies in the notch, which the
# router takes for an obstruction. Move those pins wholly inside the die, one track clear of the edge.
set notch_pin_gap 420
set notch_x_dbu [expr {round($notch_x * 1000)}]
set notch_y_dbu [expr {round($notch_y * 1000)}]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y0 < $notch_y_dbu && $y1 > $notch_y_dbu && $x1 <= $notch_x_dbu} {
        odb::dbBox_destroy $box
        set bottom [expr {$notch_y_dbu + $notch_pin_gap}]
        odb::dbBox_create $bpin $layer $x0 $bottom $x1 [expr {$bottom + $y1 - $y0}]
      } elseif {$x0 < $notch_x_dbu && $x1 > $notch_x_dbu && $y1 <= $notch_y_dbu} {
        odb::dbBox_destroy $box
        set left [expr {$notch_x_dbu + $notch_pin_gap}]
        odb::dbBox_create $bpin $layer $left $y0 [expr {$left + $x1 - $x0}] $y1
      }
    }
  }
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: $unplaced"
}

save_checkpoint 1_floorplan
