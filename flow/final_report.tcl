set stage 6_final
set stage_input $::env(PNR_DIR)/6_final.odb
set stage_spef $::env(PNR_DIR)/6_final.spef
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# REPORTS
set report_dir $pnr_dir/reports
file mkdir $report_dir
source $flow_dir/report_timing.tcl
report_clock_latency -digits 3 > $report_dir/${stage}_latency.rpt
source $flow_dir/report_scan_enable.tcl
source $flow_dir/report_clock_tree.tcl
