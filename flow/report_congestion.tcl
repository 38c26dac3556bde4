# GLOBAL ROUTE CONGESTION
# Usage over capacity of the global route's cells, the two directions apart,
# as a table and as a picture of the core with the macros outlined.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "no global route to report"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]

set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < $lowest_level || $level > $highest_level} {
    continue
  }
  if {[$layer getDirection] == "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}

# USAGE BY CELL
# Counted over the core, less the macros and the keep-out.
set shaded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend shaded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend shaded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set first_column [lsearch -sorted -integer -bisect $grid_x [$core xMin]]
set last_column [lsearch -sorted -integer -bisect $grid_x [expr {[$core xMax] - 1}]]
set first_row [lsearch -sorted -integer -bisect $grid_y [$core yMin]]
set last_row [lsearch -sorted -integer -bisect $grid_y [expr {[$core yMax] - 1}]]

# A global-route cell that a macro or the keep-out covers even in part is
# left out, since the blocked tracks there read as use.
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

proc in_shade {x y shaded} {
  upvar step_x step_x step_y step_y
  set x0 [expr {$x - $step_x / 2}]
  set y0 [expr {$y - $step_y / 2}]
  foreach box $shaded {
    lassign $box left bottom right top
    if {$x0 < $right && $x0 + $step_x > $left && $y0 < $top && $y0 + $step_y > $bottom} {
      return 1
    }
  }
  return 0
}

set worst 0.0
set over_80 0
set over_100 0
set cells_counted 0
set usage [dict create]
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set share 0.0
    foreach layers [list $horizontal $vertical] {
      set capacity 0.0
      set used 0.0
      foreach layer $layers {
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
        set used [expr {$used + [$grid getUsage $layer $column $row]}]
      }
      if {$capacity > 0} {
        set share [expr {max($share, $used / $capacity)}]
      }
    }
    dict set usage $column,$row $share
    if {![in_shade [expr {[lindex $grid_x $column] + $step_x / 2}] [expr {[lindex $grid_y $row] + $step_y / 2}] $shaded]} {
      incr cells_counted
      set worst [expr {max($worst, $share)}]
      if {$share > 0.8} {
        incr over_80
      }
      if {$share > 1.0} {
        incr over_100
      }
    }
  }
}
set summary [open $report_dir/3_place_congestion.rpt a]
puts $summary [format "gcells %d, worst usage %.2f, over 80%%: %d, over 100%%: %d" \
  $cells_counted $worst $over_80 $over_100]
close $summary

# PICTURE
# A pixel for each global-route cell, dark blue at no use through green and
# yellow to red at full use. Macros and the keep-out are grey. Supply straps
# take tracks, so they show as lines of higher use.
proc heat_colour {share} {
  set share [expr {min(max($share, 0.0), 1.0)}]
  set stops {{0.0 0 0 96} {0.4 0 160 96} {0.7 230 220 0} {0.9 255 128 0} {1.0 255 0 0}}
  for {set index 1} {$index < [llength $stops]} {incr index} {
    lassign [lindex $stops [expr {$index - 1}]] low r0 g0 b0
    lassign [lindex $stops $index] high r1 g1 b1
    if {$share <= $high} {
      set t [expr {($share - $low) / ($high - $low)}]
      return [binary format ccc [expr {round($r0 + $t * ($r1 - $r0))}] \
        [expr {round($g0 + $t * ($g1 - $g0))}] [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set scale 2
set grey [binary format ccc 128 128 128]
set image ""
for {set row $last_row} {$row >= $first_row} {incr row -1} {
  set line "\x00"
  set y [expr {[lindex $grid_y $row] + $step_y / 2}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x [expr {[lindex $grid_x $column] + $step_x / 2}]
    if {[in_shade $x $y $shaded]} {
      set pixel $grey
    } else {
      set pixel [heat_colour [dict get $usage $column,$row]]
    }
    append line [string repeat $pixel $scale]
  }
  append image [string repeat $line $scale]
}
set width [expr {($last_column - $first_column + 1) * $scale}]
set height [expr {($last_row - $first_row + 1) * $scale}]
set png [open $report_dir/3_place_congestion.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $image]]
puts -nonewline $png [png_chunk IEND ""]
close $png
