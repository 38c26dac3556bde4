# EXTRACTION
# OpenROAD extracts the routed wires of the final DEF with the kit's rules.
# The router's own extraction put 1.5 pF on the pin of every pad cell, on
# nets that join the bond pad by abutment and carry no wire, and slowed each
# pad input by about 2 ns, so it is not used for the final figures.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
foreach lef $::env(LAYOUT_LEFS) {
  if {$lef != "$platform/lef/sg13g2_tech.lef"} {
    read_lef $lef
  }
}
read_def $::env(EXTRACT_DEF)

# The router's database cannot be read by OpenROAD, so sign-off gets this one,
# which holds the pads' and bond pads' cells as well.
write_db $::env(EXTRACT_ODB)

set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# PARASITICS BY CORNER
# Each corner's copy scales the capacitance unit, as sign-off does.
source [file join [file dirname [info script]] settings.tcl]
set spef_file [open $::env(EXTRACT_SPEF)]
set spef [read $spef_file]
close $spef_file
foreach {corner scale} $corner_capacitance_scale {
  if {[regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled] != 1} {
    error "no capacitance unit of 1 PF in $::env(EXTRACT_SPEF)"
  }
  set corner_file [open [file rootname $::env(EXTRACT_SPEF)]_$corner.spef w]
  puts -nonewline $corner_file $scaled
  close $corner_file
}
