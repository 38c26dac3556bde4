set stage_input $::env(PNR_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

source $flow_dir/regions.tcl

# FIRST PLACEMENT
# Only to give the scan chains an order by place.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
source $flow_dir/spares.tcl
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
source $flow_dir/spare_audit.tcl
write_spare_record $pnr_dir/3_place_spares.txt

# SAVE
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog -remove_cells $physical_only_cells $pnr_dir/3_place.v

# REPORTS
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/3_place_hold.rpt
report_worst_slack -max > $report_dir/3_place_summary.rpt
report_wns >> $report_dir/3_place_summary.rpt
report_tns >> $report_dir/3_place_summary.rpt
report_worst_slack -min >> $report_dir/3_place_summary.rpt
report_design_area >> $report_dir/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_limits.rpt
check_setup -verbose > $report_dir/3_place_check_setup.rpt
source $flow_dir/report_density.tcl
set stage 3_place
source $flow_dir/report_dataflow.tcl

# CONGESTION
# A global route of the placed design, kept only for its report.
tee -file $report_dir/3_place_congestion.rpt {global_route -allow_congestion -verbose}
source $flow_dir/report_congestion.tcl
