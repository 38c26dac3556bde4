source [file join [file dirname [info script]] settings.tcl]
set corner $::env(HANDOFF_CORNER)

# One corner a session. With several corners loaded, the model takes the
# slow corner's delays at the fast corner too and hides hold misses there.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# ROUTED TIMING
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay min_max -format end -group_path_count 1

# MODEL
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(HANDOFF_LIBERTY)
