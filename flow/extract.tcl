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
