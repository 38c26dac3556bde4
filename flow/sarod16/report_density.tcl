# CHANNEL DENSITY
# Cell area in each channel and strip over the row area left there, with the
# regions taken from the placed macros.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${pattern}\$" [$inst getName]]} {
      return [[$inst getBBox] getBox]
    }
  }
  error "no macro matches $pattern"
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set template0 [macro_box {u_tpl0[./]u_sram}]
set template1 [macro_box {u_tpl1[./]u_sram}]
set template2 [macro_box {u_tpl2[./]u_sram}]
set template3 [macro_box {u_tpl3[./]u_sram}]
set fit [macro_box {u_fit[./]u_sram}]
set results [macro_box {u_res[./]u_sram}]
set ring0 [macro_box {u_ring0[./]u_sram}]
set ring1 [macro_box {u_ring1[./]u_sram}]
set ring2 [macro_box {u_ring2[./]u_sram}]
set ring3 [macro_box {u_ring3[./]u_sram}]
set keepout_dbu [expr {round($keepout_size * $dbu)}]
set keepout_x [expr {[$core xMax] - $keepout_dbu}]
set keepout_y [expr {[$core yMax] - $keepout_dbu}]
set fitter_floor [expr {[$fit yMin] - round($fitter_channel * $dbu)}]

set regions [list \
  correlator_channel_0 [list [$template1 xMin] [$template1 yMax] [$template1 xMax] [$template0 yMin]] \
  correlator_channel_1 [list [$template3 xMin] [$template3 yMax] [$template3 xMax] [$template2 yMin]] \
  fitter_channel [list [$fit xMin] $fitter_floor [$fit xMax] [$fit yMin]] \
  ring_channel_low [list [$ring0 xMin] [$ring0 yMax] [$ring0 xMax] [$ring1 yMin]] \
  ring_channel_high [list [$ring2 xMin] [$ring2 yMax] [$ring2 xMax] [$ring3 yMin]] \
  column_gap [list [$template0 xMax] [$core yMin] [$ring0 xMin] [$core yMax]] \
  west_strip [list [$core xMin] [$core yMin] [$template0 xMin] [$core yMax]] \
  north_strip_a [list [$template0 xMin] [$template0 yMax] [$template0 xMax] [$core yMax]] \
  north_strip_b [list [$results xMin] [$results yMax] $keepout_x [$core yMax]] \
  east_strip [list [$ring0 xMax] [$core yMin] [$core xMax] $keepout_y] \
  south_strip_a [list [$fit xMin] [$core yMin] [$fit xMax] $fitter_floor] \
  south_strip_b [list [$ring0 xMin] [$core yMin] [$ring0 xMax] [$ring0 yMin]] \
  whole_core $core_box]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A unit is the instance under u_core that a cell's path names. Cells of
# u_core itself, of the chip level and of the flow go under other.
proc unit_of {name} {
  if {[regexp {^u_core[./](u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return other
}
set unit_area [dict create]

set report [open $report_dir/3_place_density.rpt w]
puts $report [format "%-20s %10s %12s %12s %8s" region cells cell_um2 row_um2 density]
foreach {name box} $regions {
  set row_area 0.0
  foreach row_box $row_boxes {
    set row_area [expr {$row_area + [overlap $row_box $box]}]
  }
  lassign $box x0 y0 x1 y1
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set cell_area [expr {$cell_area + $area}]
      incr cells
      set unit [unit_of [$inst getName]]
      if {$name != "whole_core"} {
        set sum 0.0
        if {[dict exists $unit_area $unit $name]} {
          set sum [dict get $unit_area $unit $name]
        }
        dict set unit_area $unit $name [expr {$sum + $area}]
      }
    }
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  puts $report [format "%-20s %10d %12.0f %12.0f %7.1f%%" $name $cells \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $density}]]
}

# CORRELATOR CHANNELS
# Each channel holds eight lanes, whose own cells may take at most 55% of
# the channel's area. The share of the rows that the macro halos leave is
# printed beside it.
set lane_channels {correlator_channel_0 {0 7} correlator_channel_1 {8 15}}
puts $report ""
puts $report [format "%-20s %12s %12s %12s %8s" channel lanes own_um2_in own_um2_all of_rows]
foreach {name lanes} $lane_channels {
  lassign $lanes first last
  lassign [dict get $regions $name] x0 y0 x1 y1
  set row_area 0.0
  foreach row_box $row_boxes {
    set row_area [expr {$row_area + [overlap $row_box [dict get $regions $name]]}]
  }
  set inside 0.0
  set all 0.0
  foreach inst [$block getInsts] {
    if {![regexp {u_corr[./]u_lane\\?\[([0-9]+)\\?\][./]} [$inst getName] -> lane]} {
      continue
    }
    if {$lane < $first || $lane > $last} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all [expr {$all + $area}]
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside [expr {$inside + $area}]
    }
  }
  puts $report [format "%-20s %12s %12.0f %12.0f %7.1f%%" $name "$first-$last" [expr {$inside / $dbu / $dbu}] \
    [expr {$all / $dbu / $dbu}] [expr {100.0 * $all / $row_area}]]
  set channel_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "CHANNEL %s lanes %d to %d: %.0f um2 of own cells, %.1f%% of the channel and %.1f%% of its rows, %.0f%% of them inside" \
    $name $first $last [expr {$all / $dbu / $dbu}] [expr {100.0 * $all / $channel_area}] [expr {100.0 * $all / $row_area}] \
    [expr {$all > 0 ? 100.0 * $inside / $all : 0.0}]]
}

# UNITS BY REGION
# Placed area of each unit and the regions that hold most of it.
puts $report ""
puts $report [format "%-24s %12s  %s" unit cell_um2 "largest shares by region"]
foreach unit [lsort [dict keys $unit_area]] {
  set regions_of_unit [dict get $unit_area $unit]
  set total 0.0
  dict for {region area} $regions_of_unit {
    set total [expr {$total + $area}]
  }
  set shares {}
  foreach {region area} [lsort -stride 2 -index 1 -real -decreasing $regions_of_unit] {
    if {[llength $shares] < 3} {
      lappend shares [format "%s %.0f%%" $region [expr {100.0 * $area / $total}]]
    }
  }
  puts $report [format "%-24s %12.0f  %s" $unit [expr {$total / $dbu / $dbu}] [join $shares ", "]]
}
close $report
