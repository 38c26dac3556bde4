set stage 5_1_grt
set stage_input $::env(PNR_DIR)/4_2_repair.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE
# Metal2 and Metal3 are derated most, since they hold the cells' pins and
# a crowded Metal2 slows detailed routing.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $pnr_dir/reports
file mkdir $report_dir
tee -file $report_dir/${stage}_congestion.rpt {global_route -verbose}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Setup repair can leave a long net on a small driver (700 um on an
# o21ai_1 read 3.0 ns of slew at sign-off), so limits are repaired again.
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
check_placement

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
