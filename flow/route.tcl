set stage 5_3_route
set stage_input $::env(PNR_DIR)/5_2_antenna.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# DETAILED ROUTE
set report_dir $pnr_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_time_limit $route_time_limit
tee -variable check_text {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check_text -> violations]} {
  error "the router's check gave no count of violations"
}
set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
set opens [check_wiring]

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
set summary [open $report_dir/${stage}_route.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
puts $summary "wiring faults $opens"
close $summary
puts "ROUTE $violations router violations, $antennas antenna violations, $opens wiring faults"
