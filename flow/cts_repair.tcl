set stage 4_2_repair
set stage_input $::env(PNR_DIR)/4_1_cts.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# REPAIR BEHIND THE TREE
# Setup in every scene, then hold in every scene with margin. Setup repair
# keeps the logic as synthesized, so that the routed netlist stays easy to
# prove equal to the RTL.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
source $flow_dir/report_timing.tcl
report_clock_latency -digits 3 > $report_dir/${stage}_latency.rpt
