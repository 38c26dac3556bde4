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
