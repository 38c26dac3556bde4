source [file join [file dirname [info script]] setup.tcl]

# CORE SIZE
# Square core at the starting utilization, counted as cell and macro area over
# the core less the keep-out, until RTL freeze fixes its number of rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_wanted [expr {sqrt(($cell_area + $macro_area) / $core_utilization + $keepout_size * $keepout_size)}]
set core_height [expr {ceil($core_wanted / $row_height) * $row_height}]
if {$core_rows_frozen ne ""} {
  # The outline stays as frozen. A netlist that grew would need more than
  # 52% of it, so the rule's own height is printed for comparison.
  puts [format "FLOORPLAN frozen at %d rows; the 52%% rule asks for %.2f um" $core_rows_frozen $core_height]
  set core_height [expr {$core_rows_frozen * $row_height}]
}
set core_width [expr {round($core_height / $site_width) * $site_width}]
set io_offset [expr {$bondpad_size + $sealring_offset}]
set margin_wanted [expr {$io_offset + $io_length + $ring_channel}]
set core_x [expr {ceil($margin_wanted / $origin_grid) * $origin_grid}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $core_x)}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_x + $core_height}]
puts [format "FLOORPLAN cell_area %.0f macro_area %.0f core %.2f x %.2f die %.0f" \
  $cell_area $macro_area $core_width $core_height $die_side]

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_x $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Buffers of synthesis are placed anew once cells have places.
remove_buffers

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/keepout.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# SAVE
write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
