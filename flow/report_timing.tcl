# TIMING BY SCENE
# Worst setup and hold slack and TNS of each mode at each corner, then the
# worst paths of the main scene and the limits.
set summary [open $report_dir/${stage}_summary.rpt w]
puts $summary [format "%-14s %10s %10s %10s" scene setup_ns tns_ns hold_ns]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set handle [sta::find_scene $scene]
    set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $handle max]]]
    set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $handle min]]]
    set tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]]
    puts $summary [format "%-14s %10s %10s %10s" $scene $setup $tns $hold]
  }
}
tee -quiet -variable area_text report_design_area
puts $summary [string trim $area_text]
close $summary

report_checks -scenes func_slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/${stage}_setup.rpt
foreach corner $corners {
  foreach mode $modes {
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -sort_by_slack \
      >> $report_dir/${stage}_hold.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
