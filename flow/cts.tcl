set stage 4_1_cts
set stage_input $::env(PNR_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE
# One tree per pad clock. The ADC and SPI trees start at their test-mode
# multiplexers beside the pads, and the core tree at the south clock pad.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
global_connect

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/${stage}_latency.rpt
report_cts > $report_dir/${stage}_tree.rpt
source $flow_dir/report_scan_enable.tcl
