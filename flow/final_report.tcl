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

# HOLD BY ENDPOINT
# Each endpoint's worst hold slack at the fast corner, a table per mode, to
# set beside sign-off's.
foreach mode $modes {
  set table [open $report_dir/${stage}_hold_${mode}_fast.tsv w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -scenes ${mode}_fast -sort_by_slack] {
    puts $table "[get_full_name [get_property $path_end endpoint]]\t[format %.4f [get_property $path_end slack]]"
  }
  close $table
}
