source [file join [file dirname [info script]] settings.tcl]
set mode $::env(HANDOFF_MODE)

foreach lib $lib_files {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# CONSTRAINTS AS SIGNED OFF
# Behind the built tree every clock is propagated, as in the flow from the
# clock tree on.
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
