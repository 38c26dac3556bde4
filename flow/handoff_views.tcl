source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/lef $handoff_dir/verilog

read_db $pnr_dir/6_final.odb

proc subtract_box {boxes cut} {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$cut_y0 > $y0} {
      lappend pieces [list $x0 $y0 $x1 $cut_y0]
    }
    if {$cut_y1 < $y1} {
      lappend pieces [list $x0 $cut_y1 $x1 $y1]
    }
    set low [expr {max($y0, $cut_y0)}]
    set high [expr {min($y1, $cut_y1)}]
    if {$cut_x0 > $x0} {
      lappend pieces [list $x0 $low $cut_x0 $high]
    }
    if {$cut_x1 < $x1} {
      lappend pieces [list $cut_x1 $low $x1 $high]
    }
  }
  return $pieces
}

# ABSTRACT
set lef_file $handoff_dir/lef/$design_top.lef
write_abstract_lef $lef_file

# PIN OPENINGS
# The abstract writer obstructs the bond pads' own metal on TopMetal1 and
# TopMetal2, pins included, so no router could land on a pin. Each pin shape
# is cut out of the obstructions on its own layer and on every layer above
# it, grown by that layer's SPACING in the technology LEF (1.64 um on
# TopMetal1, 2.0 um on TopMetal2).
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set openings {}
set pin_shapes 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_shapes
      set pin_layer [[$box getTechLayer] getNumber]
      foreach layer [$tech getLayers] {
        if {[$layer getNumber] < $pin_layer || [$layer getType] ni {ROUTING CUT}} {
          continue
        }
        set clearance [$layer getSpacing]
        if {$clearance <= 0} {
          puts "ERROR: [$layer getName] has no SPACING in the technology LEF"
          exit 1
        }
        dict lappend openings [$layer getName] [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
if {$pin_shapes == 0} {
  puts "ERROR: the routed layout has no pin shapes"
  exit 1
}

set lef [open $lef_file]
set lines [split [string trimright [read $lef] \n] \n]
close $lef
set cut_lines {}
set inside_obstructions 0
set layer ""
set rects_before 0
set rects_after 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside_obstructions 1
  } elseif {$inside_obstructions && [regexp {^\s*END\s*$} $line]} {
    set inside_obstructions 0
  } elseif {$inside_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$inside_obstructions && [dict exists $openings $layer]} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      puts "ERROR: obstruction on $layer is no plain rectangle: $line"
      exit 1
    }
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    foreach opening [dict get $openings $layer] {
      set pieces [subtract_box $pieces $opening]
    }
    incr rects_before
    incr rects_after [llength $pieces]
    foreach piece $pieces {
      lappend cut_lines "${indent}RECT  [lmap value $piece {regsub {\.?0+$} [format %.3f [expr {double($value) / $units}]] {}}] ;"
    }
    continue
  }
  lappend cut_lines $line
}
if {$rects_before == 0} {
  puts "ERROR: $lef_file has no obstruction on [join [dict keys $openings] {, }]"
  exit 1
}
set lef [open $lef_file w]
puts $lef [join $cut_lines \n]
close $lef
puts "cut $pin_shapes pin shapes out of the obstructions on [join [dict keys $openings] {, }]:\
  $rects_before rectangles became $rects_after"

# NETLISTS
write_verilog -include_pwr_gnd $handoff_dir/verilog/${design_top}_pg.v
write_verilog -remove_cells [concat $physical_only_cells $fill_cells] $handoff_dir/verilog/$design_top.v
