# MACRO QUERY
# Each SRAM is found by its master and the end of its instance path.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [regexp "${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_height {master} {
  set block [ord::get_db_block]
  return [expr {double([[[ord::get_db] findMaster $master] getHeight]) / [$block getDefUnits]}]
}

set sram_256 RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_512 RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_1024 RM_IHPSG13_1P_1024x64_c2_bm_bist
set height_256 [macro_height $sram_256]
set height_512 [macro_height $sram_512]
set height_1024 [macro_height $sram_1024]
set macro_width [expr {double([[[ord::get_db] findMaster $sram_1024] getWidth]) / $dbu}]

# COLUMN A
# From the top: templates 0 and 1 face the channel of lanes 0 to 7, and
# templates 2 and 3 the channel of lanes 8 to 15. Template 2 stands back to
# back with template 1, the fit constants with template 3, and the fit
# constants face the fitter channel below them.
set template0_y [expr {$core_height - $north_strip - $height_256}]
set template1_y [expr {$template0_y - $correlator_channel - $height_256}]
set template2_y [expr {$template1_y - $back_gap - $height_256}]
set template3_y [expr {$template2_y - $correlator_channel - $height_256}]
set fit_y [expr {$template3_y - $back_gap - $height_512}]
if {$fit_y - $fitter_channel < 0} {
  error "column A needs [format %.2f [expr {$fitter_channel - $fit_y}]] um more core height"
}
set column_a [list \
  [list $sram_256 {u_tpl0[./]u_sram} $template0_y R0] \
  [list $sram_256 {u_tpl1[./]u_sram} $template1_y MX] \
  [list $sram_256 {u_tpl2[./]u_sram} $template2_y R0] \
  [list $sram_256 {u_tpl3[./]u_sram} $template3_y MX] \
  [list $sram_512 {u_fit[./]u_sram} $fit_y R0]]

# COLUMN B
# Two facing pairs of ring macros, with the results macro above them. Its
# pins face up, into the strip between it and the core's north edge.
set column_b_x [expr {$column_a_x + $macro_width + $column_gap}]
set ring1_y [expr {$column_b_bottom + $height_1024 + $ring_pair_channel}]
set ring3_y [expr {$ring_top - $height_1024}]
set ring2_y [expr {$ring3_y - $ring_pair_channel - $height_1024}]
set results_y [expr {$ring_top + $results_gap}]
set column_b [list \
  [list $sram_1024 {u_ring0[./]u_sram} $column_b_bottom MX] \
  [list $sram_1024 {u_ring1[./]u_sram} $ring1_y R0] \
  [list $sram_1024 {u_ring2[./]u_sram} $ring2_y MX] \
  [list $sram_1024 {u_ring3[./]u_sram} $ring3_y R0] \
  [list $sram_512 {u_res[./]u_sram} $results_y MX]]

# PLACE AND FIX
set keepout_corner [expr {$core_height - $keepout_size}]
foreach {x column} [list $column_a_x $column_a $column_b_x $column_b] {
  foreach entry $column {
    lassign $entry master pattern y orient
    set inst [find_macro $master $pattern]
    set top [expr {$y + [macro_height $master]}]
    if {$top > $keepout_corner && $x + $macro_width > $core_width - $keepout_size} {
      error "[$inst getName] at y $y reaches the keep-out"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_x + $y}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-28s %-3s x %8.2f y %8.2f to %8.2f" [$inst getName] $orient $x $y $top]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
