# PORT REGIONS
# The registers that launch the forwarded ports are held beside the pads
# that they drive. The regions are inclusive: other cells, clock and repair
# buffers may use the room that they leave.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set port_depth [expr {round($port_region_depth * $dbu)}]

source $flow_dir/ports.tcl

# Each forwarded pad gets a region along the core edge that faces it, as
# wide as the pad and as deep as port_region_depth, for its register and
# test multiplexer.
proc port_box {pad_inst side} {
  global core_x0 core_y0 core_x1 core_y1 port_depth
  set box [$pad_inst getBBox]
  if {$side == "east"} {
    return [list [expr {$core_x1 - $port_depth}] [$box yMin] $core_x1 [$box yMax]]
  }
  return [list [$box xMin] $core_y0 [$box xMax] [expr {$core_y0 + $port_depth}]]
}

proc make_region {name boxes cells} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set box_area [expr {$box_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set cell_area 0.0
  foreach inst $cells {
    $region addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "REGION %-12s %6d cells %9.0f um2 in %9.0f um2 (%.0f%%)" $name [llength $cells] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$box_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $box_area}]]
}

# REGIONS
foreach {pad_pattern side} $port_regions {
  set pads 0
  foreach inst [$block getInsts] {
    if {[regexp $pad_pattern [$inst getName]]} {
      set cells [port_cells $inst]
      make_region [$inst getName] [list [port_box $inst $side]] $cells
      incr pads
    }
  }
  if {$pads == 0} {
    error "no pads match $pad_pattern"
  }
}
