set stage 5_2_antenna
set stage_input $::env(PNR_DIR)/5_1_grt.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]

# ANTENNA REPAIR
# Diodes where the global routes break a ratio by more than the margin
# allows. Bridges for the rest are left to detailed routing.
set report_dir $pnr_dir/reports
file mkdir $report_dir
tee -file $report_dir/${stage}_repair.rpt [list repair_antennas $antenna_diode -ratio_margin $antenna_margin]
global_connect
check_placement

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
