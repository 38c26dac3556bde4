# SPARE CELLS
# Clusters of spare gates and flops for a later metal-only change. They are
# made after global placement, so that the placer neither packs around nor
# spreads them, and the detailed placer then legalizes them with the rest.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# CHANNELS
# Each channel is named by the macros that face it, or by a macro and the
# core edge that it faces. Its length runs along x.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${pattern}\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no macro matches $pattern"
}

set channel_points {}
foreach {name upper lower} $spare_channels {
  lassign [macro_box $upper] x0 upper_y0 x1 -
  if {$lower == "south"} {
    set lower_y1 [$core yMin]
  } else {
    lassign [macro_box $lower] lower_x0 - lower_x1 lower_y1
    if {$lower_x0 != $x0 || $lower_x1 != $x1} {
      error "channel $name: $upper and $lower do not face each other"
    }
  }
  if {$upper_y0 <= $lower_y1} {
    error "channel $name has no height"
  }
  set y [expr {($upper_y0 + $lower_y1) / 2}]
  foreach share {0.25 0.75} {
    lappend channel_points [list $name [expr {round($x0 + $share * ($x1 - $x0))}] $y]
  }
}

# OBSTACLES
# Macros with their halo, the keep-out and the port registers' regions.
set obstacles {}
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
lappend obstacles [list [expr {[$core xMax] - [um $keepout_size]}] [expr {[$core yMax] - [um $keepout_size]}] \
  [$core xMax] [$core yMax]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# CLUSTER LAYOUT
# A cluster stands in three abutted rows about its centre.
set cluster_cells {}
foreach {role master count} $spare_mix {
  set cell [[ord::get_db] findMaster $master]
  if {$cell == "NULL"} {
    error "no cell $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${role}_$index $cell]
  }
}
set row_height [um $row_height]
set cluster_rows [llength $spare_rows]
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach name $row {
    set entry [lsearch -inline -index 0 $cluster_cells $name]
    if {$entry == ""} {
      error "spare row names $name, which the mix lacks"
    }
    incr width [[lindex $entry 1] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set placed_names [concat {*}$spare_rows]
if {[llength $placed_names] != [llength $cluster_cells] || [llength [lsort -unique $placed_names]] != [llength $placed_names]} {
  error "spare rows place [llength $placed_names] cells for a mix of [llength $cluster_cells]"
}
set half_width [expr {$cluster_width / 2}]
set half_height [expr {$cluster_rows * $row_height / 2}]

proc blocked {x y} {
  global obstacles core half_width half_height
  if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax] ||
      $y - $half_height < [$core yMin] || $y + $half_height > [$core yMax]} {
    return 1
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER CENTRES
# Two in each channel, then the grid points that are clear.
set centres {}
foreach point $channel_points {
  lassign $point name x y
  if {[blocked $x $y]} {
    error "the $name channel has no room for a cluster at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  lappend centres [list $name $x $y]
}
set pitch [um $spare_grid_pitch]
lassign $spare_grid_origin origin_x origin_y
for {set x [expr {[$core xMin] + [um $origin_x]}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + [um $origin_y]}]} {$y < [$core yMax]} {incr y $pitch} {
    if {![blocked $x $y]} {
      lappend centres [list grid $x $y]
    }
  }
}

# REACH CLUSTERS
# Where blocked grid points leave a flip-flop beyond spare_reach, a cluster
# is added at the clear point nearest to it, searched on a 10 um lattice.
proc nearest_centre {fx fy} {
  global centres
  set nearest ""
  foreach centre $centres {
    lassign $centre - x y
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest == "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc clear_of_clusters {x y} {
  global centres half_width half_height
  foreach centre $centres {
    lassign $centre - cx cy
    if {abs($x - $cx) < 2 * $half_width && abs($y - $cy) < 2 * $half_height} {
      return 0
    }
  }
  return 1
}

set flop_places {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flop_places [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [um $spare_reach]
set step [um 10.0]
while {1} {
  set worst 0
  set worst_place ""
  foreach place $flop_places {
    lassign $place name fx fy
    set distance [nearest_centre $fx $fy]
    if {$distance > $worst} {
      set worst $distance
      set worst_place $place
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $worst_place name fx fy
  set found ""
  for {set radius 0} {$radius <= $reach && $found == ""} {incr radius $step} {
    for {set dx -$radius} {$dx <= $radius && $found == ""} {incr dx $step} {
      set dy [expr {$radius - abs($dx)}]
      foreach y [lsort -unique [list [expr {$fy - $dy}] [expr {$fy + $dy}]]] {
        set x [expr {$fx + $dx}]
        if {![blocked $x $y] && [clear_of_clusters $x $y]} {
          set found [list reach $x $y]
          break
        }
      }
    }
  }
  if {$found == ""} {
    error "no clear point within $spare_reach um of $name"
  }
  lappend centres $found
}

# CELLS AND TIES
# Each input takes the next low tie with room, the flops' resets the high
# tie. Spare flops are clocked from the core clock's root, so that the tree
# builder balances them with the other sinks.
set clock_pad [$block findInst $core_clock_pad]
if {$clock_pad == "NULL"} {
  error "no pad $core_clock_pad"
}
set clock_net [[$clock_pad findITerm p2c] getNet]
set site_width [um $site_width]
set spare_list {}
set cluster 0
foreach centre $centres {
  lassign $centre where x y
  set prefix [format spare_%02d $cluster]
  set instances [dict create]
  foreach entry $cluster_cells {
    lassign $entry name master
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if {$inst == "NULL"} {
      error "cannot make ${prefix}_$name"
    }
    dict set instances $name $inst
  }

  set row_y [expr {$y - $half_height}]
  set row_y [expr {[$core yMin] + round(double($row_y - [$core yMin]) / $row_height) * $row_height}]
  foreach row $spare_rows {
    set cell_x [expr {$x - $half_width}]
    set cell_x [expr {[$core xMin] + round(double($cell_x - [$core xMin]) / $site_width) * $site_width}]
    foreach name $row {
      set inst [dict get $instances $name]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }

  set low_nets {}
  set high_net ""
  foreach name [dict keys $instances] {
    set inst [dict get $instances $name]
    set master_name [[$inst getMaster] getName]
    if {$master_name == $spare_tie_low} {
      set net [odb::dbNet_create $block ${prefix}_lo_[llength $low_nets]]
      [$inst findITerm L_LO] connect $net
      lappend low_nets [list $net 0]
    } elseif {$master_name == $spare_tie_high} {
      set high_net [odb::dbNet_create $block ${prefix}_hi]
      [$inst findITerm L_HI] connect $high_net
    }
  }
  if {[llength $low_nets] == 0 || $high_net == ""} {
    error "$prefix has no ties"
  }
  foreach name [dict keys $instances] {
    set inst [dict get $instances $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin == "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin == "RESET_B"} {
        $iterm connect $high_net
      } else {
        set slot 0
        while {$slot < [llength $low_nets] && [lindex $low_nets $slot 1] >= $spare_tie_fanout} {
          incr slot
        }
        if {$slot == [llength $low_nets]} {
          error "$prefix has more low inputs than its ties may drive"
        }
        lassign [lindex $low_nets $slot] net loads
        $iterm connect $net
        lset low_nets $slot 1 [incr loads]
      }
    }
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spare_list [list [$inst getName] [[$inst getMaster] getName] $prefix $where]
  }
  foreach entry $low_nets {
    [lindex $entry 0] setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  puts [format "SPARE %s %-8s at %8.2f %8.2f, low ties %s" $prefix $where [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [join [lmap entry $low_nets {lindex $entry 1}] /]]
  incr cluster
}
puts "SPARE [llength $centres] clusters, [llength $spare_list] cells"

# REACH
# Every flip-flop must lie within spare_reach of a cluster's centre.
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre - x y
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest == "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "SPARE farthest flip-flop %s at %.1f um from a cluster" $worst_name [expr {double($worst) / $dbu}]]
if {$worst > [um $spare_reach]} {
  error "a flip-flop lies [expr {double($worst) / $dbu}] um from every spare cluster, over $spare_reach"
}
