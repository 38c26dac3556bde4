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

# SRAM INPUT SLEW
# The worst slew at any input of each SRAM, clock pins aside, against the
# smallest transition limit in its Liberty view, for each corner.
proc liberty_slew_limit {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text]
  set values {}
  foreach {match value} $limits {
    lappend values $value
  }
  return [tcl::mathfunc::min {*}$values]
}

set sram_report [open $report_dir/${stage}_sram_slew.rpt w]
puts $sram_report [format "%-40s %-6s %-24s %8s %8s %8s" sram corner pin slew_ns limit_ns margin]
set sram_worst_margin ""
foreach corner $corners {
  set_scene func_$corner
  set corner_libs [expr {$corner == "slow" ? $lib_files : $fast_lib_files}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set lib_file [lsearch -inline -glob $corner_libs "*/[$master getName]_*"]
    set limit [liberty_slew_limit $lib_file]
    set worst_slew 0.0
    set worst_pin ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set slews [sta::with_output_to_variable text [list report_slews -scenes func_$corner -digits 4 $pin_name]]
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "no slew read at $pin_name: $text"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [[$iterm getMTerm] getName]
      }
    }
    set margin [expr {($limit - $worst_slew) / $limit * 100.0}]
    if {$sram_worst_margin == "" || $margin < $sram_worst_margin} {
      set sram_worst_margin $margin
    }
    puts $sram_report [format "%-40s %-6s %-24s %8.3f %8.3f %7.1f%%" [$inst getName] $corner $worst_pin $worst_slew \
      $limit $margin]
  }
}
puts $sram_report [format "worst margin %.1f%%" $sram_worst_margin]
close $sram_report
set_scene func_slow
