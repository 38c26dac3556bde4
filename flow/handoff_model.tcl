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

# DIE AREA
# The writer's area attribute is not the die's, which is what integration
# places. It is replaced by the die area of the routed database.
set die [[ord::get_db_block] getDieArea]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($units * $units)}]]
set model [open $::env(HANDOFF_LIBERTY)]
set text [read $model]
close $model
if {[regsub -all -line {^(\s*area\s*:\s*)[-0-9.eE+]+(\s*;)} $text "\\1$die_area\\2" text] != 1} {
  puts "ERROR: $::env(HANDOFF_LIBERTY) does not hold exactly one area attribute"
  file delete $::env(HANDOFF_LIBERTY)
  exit 1
}
set model [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $model $text
close $model
puts "area of $design_top set to the die's $die_area um2"
