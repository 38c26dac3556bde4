set stage 5_4_eco
set stage_input $::env(PNR_DIR)/5_3_route.odb
set stage_spef $::env(PNR_DIR)/5_3_route.spef
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# REPAIR ON THE ROUTED WIRES
# Global-route estimates missed nets that detailed routing took round the
# SRAMs: a 500 um net on an a22oi_1 was routed 1.35 mm long and read
# 2.58 ns of slew at sign-off. Slew and load are repaired again on the
# routed parasitics, which OpenROAD extracts with the kit's rules and each
# corner scales. The router's own extraction is not used, for the reason
# given at the final extraction.
set report_dir $pnr_dir/reports
file mkdir $report_dir
tee -file $report_dir/${stage}_limits_before.rpt {report_check_types -max_slew -max_capacitance -violators}
global_route -start_incremental

# SRAM CLOCK LEADS
# The tree pads each SRAM feed with whole delay cells to within 0.05 ns of
# its macro's lead, and the results macro stopped 0.048 ns short, with a
# lead of 0.298 ns for its 0.25. Routed, its clock pin read 2.304 ns at the
# slow corner against 2.920 ns at the latest register, 0.616 ns of skew
# where 0.6 ns is allowed (run 23). One more delay cell ahead of its feed
# brings that lead to about 0.2 ns, and hold repair below then takes its
# data inputs. Each entry is an SRAM and its count of cells.
set sram_lead_cells {u_core.u_mem.u_res.u_sram 1}
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
foreach {sram count} $sram_lead_cells {
  set feed_name clk_feed_[regsub -all {[^A-Za-z0-9]+} $sram _]
  set feed [$block findInst $feed_name]
  if {$feed == "NULL"} {
    error "no clock feed $feed_name for $sram"
  }
  for {set index 0} {$index < $count} {incr index} {
    set input [$feed findITerm A]
    set source [$input getNet]
    set name ${feed_name}_lead$index
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation [[$feed getBBox] xMin] [[$feed getBBox] yMin]
    $cell setOrient [$feed getOrient]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    # The tree's cells and nets are kept from repair, so the keep is lifted
    # for the edit and given to the new cell and net as well.
    set kept [$feed isDoNotTouch]
    set source_kept [$source isDoNotTouch]
    $feed setDoNotTouch 0
    $source setDoNotTouch 0
    $input disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $output
    $input connect $output
    $feed setDoNotTouch $kept
    $cell setDoNotTouch $kept
    $source setDoNotTouch $source_kept
    $output setDoNotTouch $source_kept
    if {[$source getWire] != "NULL"} {
      odb::dbWire_destroy [$source getWire]
    }
    puts "ECO lead cell $name ahead of $feed_name"
  }
}

# SRAM INPUT SLEW
# The SRAMs' transition limit (0.595 ns at the slow corner) is in their
# Liberty views, and repair_design does not hold their input pins to it.
# Routed, an o21ai_1 driving ring 2's A_ADDR[9] over about 40 um read
# 0.616 ns there, in the flow's SRAM slew report and at sign-off alike
# (run 27). Each SRAM input whose slow-corner slew on the routed wires keeps
# less than slew_margin of that limit gets a buffer of its own beside the
# pin, and its net is routed again.
proc sram_slew_limit {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text] {
    lappend values $value
  }
  if {$values == {}} {
    error "no max_transition in $lib_file"
  }
  return [tcl::mathfunc::min {*}$values]
}
set_scene func_slow
set slew_buffer_master [[ord::get_db] findMaster $sram_buffer_cell]
set slew_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set lib_file [lsearch -inline -glob $lib_files "*/[$master getName]_*"]
  if {$lib_file == ""} {
    error "no slow Liberty view for [$master getName]"
  }
  set threshold [expr {[sram_slew_limit $lib_file] * (1.0 - $slew_margin / 100.0)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    sta::with_output_to_variable text [list report_slews -scenes func_slow -digits 4 $pin_name]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "no slew read at $pin_name: $text"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $threshold} {
      continue
    }
    set name sram_slew_$slew_buffers
    set buffer [odb::dbInst_create $block $slew_buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_out]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no pin shape at $pin_name"
    }
    $buffer setLocation [expr {$x - [$slew_buffer_master getWidth] / 2}] [expr {$y - [$slew_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "ECO SRAM slew buffer %s at %s, %.3f ns where %.3f ns keeps the margin" $name $pin_name $slew $threshold]
    incr slew_buffers
  }
}
puts "ECO SRAM slew buffers $slew_buffers"

tee -file $report_dir/${stage}_repair.rpt [list repair_design -cap_margin $cap_margin -slew_margin $slew_margin]

# HOLD ON THE ROUTED WIRES
# Hold is repaired again, up to the floor alone, where routing left a scene
# under it, with the slack of every scene written before and after.
proc hold_by_scene {} {
  global modes corners
  set slacks {}
  foreach mode $modes {
    foreach corner $corners {
      lappend slacks ${mode}_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ${mode}_$corner] min]]]
    }
  }
  return $slacks
}
set hold_before [hold_by_scene]
set hold_file [open $report_dir/${stage}_hold_repair.rpt w]
puts $hold_file "before: $hold_before"
if {[tcl::mathfunc::min {*}[dict values $hold_before]] < $eco_hold_floor} {
  tee -file $report_dir/${stage}_hold_repair.log [list repair_timing -hold -hold_margin $eco_hold_floor]
}
set hold_after [hold_by_scene]
puts $hold_file "after: $hold_after"
close $hold_file
puts "ECO hold before $hold_before"
puts "ECO hold after $hold_after"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_time_limit $route_time_limit
check_placement

# CHECKS
tee -variable check_text {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check_text -> violations]} {
  error "the router's check gave no count of violations"
}
set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
set opens [check_wiring]

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
puts "ECO $violations router violations, $antennas antenna violations, $opens wiring faults"
