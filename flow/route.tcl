set stage 5_3_route
set stage_input $::env(PNR_DIR)/5_2_antenna.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir

# DECOUPLING
# Decap cells go into the free rows here, so that the router sees them: put
# in after routing, they broke rule M1.b. They are locked, so that the
# routed ECO's legalization places its buffers round them.
tee -file $report_dir/${stage}_decap_drop.rpt {analyze_power_grid -net VDD -corner func_slow}
tee -file $report_dir/${stage}_decap.rpt [list insert_decap -target_cap $decap_target -cells $decap_cells]
set decap_area 0.0
set decap_count 0
set decap_capacitance 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $decap_cells [$master getName]]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  incr decap_count
  set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
  set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells [$master getName]]}]
}
global_connect
check_placement
set summary [open $report_dir/${stage}_decap.rpt a]
puts $summary [format "decap cells %d, area %.0f um2, capacitance %.1f pF" $decap_count $decap_area $decap_capacitance]
close $summary
puts [format "DECAP %d cells, %.0f um2, %.1f pF" $decap_count $decap_area $decap_capacitance]

# DETAILED ROUTE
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
