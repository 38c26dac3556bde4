set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# LIBRARIES AND DESIGN
# A saved stage brings its own technology and cells. From the clock tree on,
# a stage sets timing_scenes and loads both corners.
if {![info exists stage_input]} {
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
}
if {[info exists timing_scenes]} {
  foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
  }
} else {
  foreach lib $lib_files {
    read_liberty $lib
  }
}
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_verilog $netlist
  link_design $design_top
}

# CONSTRAINTS
# Behind a built tree every clock is propagated. The SDC is read again for
# that, so that port budgets can follow the tree.
set sdc_log ""
if {[info exists timing_scenes]} {
  set ::clock_tree_built 1
  foreach mode $modes {
    tee -variable sdc_read [list read_sdc -mode $mode $sdc_dir/$mode.sdc]
    append sdc_log $sdc_read
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $lib_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
  }
  set_scene func_slow
} else {
  foreach sdc $sdc_files {
    tee -variable sdc_read [list read_sdc $sdc]
    append sdc_log $sdc_read
  }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}
