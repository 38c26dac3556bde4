# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Spreads pads evenly over the part of a row between two shares of its length,
# and returns the centres used.
proc place_pad_group {row_name from to names} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box ""
  foreach row [$block getRows] {
    if {[$row getName] == $row_name} {
      set box [$row getBBox]
    }
  }
  if {[string match *NORTH* $row_name] || [string match *SOUTH* $row_name]} {
    set low [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu}]
  } else {
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
  }
  set start [expr {$low + $from * ($high - $low)}]
  set step [expr {($to - $from) * ($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set inst [$block findInst pad_$name]
    if {$inst == "NULL"} {
      error "pad_$name is not in the netlist"
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set centre [expr {$start + ($index + 0.5) * $step}]
    place_pad -row $row_name -location [expr {round($centre - $width / 2.0)}] pad_$name
    incr index
  }
}

foreach {row groups} [list IO_WEST $pads_west IO_NORTH $pads_north IO_EAST $pads_east] {
  foreach group $groups {
    place_pad_group $row {*}$group
  }
}

# The core clock pad faces the gap between the macro columns, where the clock
# trunk starts.
set dbu [[ord::get_db_block] getDefUnits]
set column_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set macro_width [expr {double([$column_master getWidth]) / $dbu}]
set gap_centre [expr {$core_x + $column_a_x + $macro_width + $column_gap / 2.0}]
set south_low $io_offset
set south_high [expr {$die_side - $io_offset}]
set south_low [expr {$south_low + $io_length}]
set south_high [expr {$south_high - $io_length}]
set south_span [expr {$south_high - $south_low}]
set pad_width 80.0
set clock_from [expr {($gap_centre - $pad_width / 2.0 - $south_low) / $south_span}]
set clock_to [expr {($gap_centre + $pad_width / 2.0 - $south_low) / $south_span}]
place_pad_group IO_SOUTH 0.0 $clock_from $pads_south_west
place_pad_group IO_SOUTH $clock_from $clock_to [list $pad_south_clock]
place_pad_group IO_SOUTH $clock_to 1.0 $pads_south_east

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_insts [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] {*}$pad_insts
remove_io_rows

# SIGNAL PORTS
# The bond pads get their ports on TopMetal2. Signal ports move to the same
# square on TopMetal1, the top layer that signals may use, while supply ports
# stay on TopMetal2.
set top_signal_layer [[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $top_signal_layer {*}$box
    }
    $moved setPlacementStatus FIRM
  }
}
