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

  # A routed stage reads its extraction once a corner, as the extraction
  # script scaled it.
  set scene_options [dict create slow {} fast {}]
  if {[info exists stage_spef]} {
    foreach corner $corners {
      read_spef -name $corner [file rootname $stage_spef]_$corner.spef
      dict set scene_options $corner [list -spef $corner]
    }
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $lib_files {*}[dict get $scene_options slow]
    define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files {*}[dict get $scene_options fast]
  }
  set_scene func_slow
} else {
  foreach sdc $sdc_files {
    tee -variable sdc_read [list read_sdc $sdc]
    append sdc_log $sdc_read
  }
}
source $platform/setRC.tcl

# ESTIMATES BY CORNER
# Each scene takes the platform's wire estimates with its corner's
# capacitance scale.
if {[info exists timing_scenes]} {
  set rc_file [open $platform/setRC.tcl]
  set rc_commands [split [read $rc_file] \n]
  close $rc_file
  foreach mode $modes {
    foreach corner $corners {
      set scale [dict get $corner_capacitance_scale $corner]
      foreach command $rc_commands {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $command]} {
          continue
        }
        set index [lsearch -exact $command -capacitance]
        if {$index >= 0} {
          lset command [incr index] [expr {[lindex $command $index] * $scale}]
        }
        {*}$command -corner ${mode}_$corner
      }
    }
  }
}
set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}

# SPARE AUDIT
# Every stage after placement reads its input against the spares' record.
if {[info exists stage_input] && ![string match *2_floorplan.odb $stage_input]} {
  source $flow_dir/spare_audit.tcl
  audit_spares [file dirname $stage_input]/3_place_spares.txt $spare_legalize_limit
}
