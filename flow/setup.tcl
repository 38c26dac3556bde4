set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# LIBRARIES AND DESIGN
# A saved stage brings its own technology and cells.
if {![info exists stage_input]} {
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
}
foreach lib $lib_files {
  read_liberty $lib
}
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_verilog $netlist
  link_design $design_top
}
set sdc_log ""
foreach sdc $sdc_files {
  tee -variable sdc_read [list read_sdc $sdc]
  append sdc_log $sdc_read
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}
