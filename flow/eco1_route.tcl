set stage eco1_2_route
set stage_input $::env(PNR_DIR)/eco1_1_edit.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco1_settings.tcl

set report_dir $pnr_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# Only the nets that the edit stage left without wires are routed.
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_time_limit $route_time_limit
set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

# ANTENNA REPAIR
# Rerouted nets that break an antenna ratio get diodes and are routed
# again, for up to three rounds.
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
}
tee -variable check_text {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check_text -> violations]} {
  error "the router's check gave no count of violations"
}
set opens [check_wiring]

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
set summary [open $report_dir/${stage}_route.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
puts $summary "antenna repair rounds $antenna_rounds"
puts $summary "wiring faults $opens"
close $summary
puts "ROUTE $violations router violations, $antennas antenna violations, $opens wiring faults"
