# DATA-FLOW WIRES
# Half-perimeter length of the nets that carry the plan's main flows, from
# the placed pins. A flow counts a net whose driver lies in one group and
# which has a load in the other.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc flow_group {name} {
  if {[regexp {^u_core[./]u_mem[./](u_[^./]+)[./]} $name -> memory]} {
    return mem.$memory
  }
  if {[regexp {^u_core[./](u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^pad_(res|phase)_} $name -> port]} {
    return pad_$port
  }
  return other
}

# Buffers that the flow added take the group of what drives them, so that a
# flow is followed through repair buffers.
set inst_group [dict create]
set inserted {}
foreach inst [$block getInsts] {
  set group [flow_group [$inst getName]]
  dict set inst_group [$inst getName] $group
  if {$group == "other" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    lappend inserted $inst
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  set changed 0
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set group [dict get $inst_group [[$other getInst] getName]]
          if {$group != [dict get $inst_group [$inst getName]]} {
            dict set inst_group [$inst getName] $group
            set changed 1
          }
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}

set flows {
  template_bus {{mem.u_tpl0 mem.u_tpl1} {u_corr}}
  window_taps {{u_win} {u_corr}}
  window_to_fitter {{u_win} {u_fit_unit}}
  fitter_memories {{u_fit_unit u_res_wr} {mem.u_fit mem.u_res}}
  memories_to_fitter {{mem.u_fit mem.u_res} {u_fit_unit u_res_wr}}
  result_port {{u_res_tx other} {pad_res}}
  phase_port {{u_phase_tx other} {pad_phase}}
  servo_to_phase {{u_servo} {u_phase_tx}}
  registers_out {{u_regs} {u_corr u_fit_unit u_win u_servo u_align u_bunch u_res_tx u_phase_tx}}
}
set flow_nets [dict create]
set flow_length [dict create]
foreach {flow groups} $flows {
  dict set flow_nets $flow 0
  dict set flow_length $flow 0.0
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type == "POWER" || $type == "GROUND" || $type == "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    set group [dict get $inst_group [$inst getName]]
    if {[$iterm isOutputSignal]} {
      set driver $group
    } else {
      lappend loads $group
    }
  }
  if {$driver == "" || [llength $xs] < 2} {
    continue
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  foreach {flow groups} $flows {
    lassign $groups sources targets
    if {[lsearch -exact $sources $driver] < 0} {
      continue
    }
    foreach load $loads {
      if {[lsearch -exact $targets $load] >= 0} {
        dict incr flow_nets $flow
        dict set flow_length $flow [expr {[dict get $flow_length $flow] + $length}]
        break
      }
    }
  }
}

set report [open $report_dir/${stage}_dataflow.rpt w]
puts $report [format "%-20s %8s %14s %10s" flow nets length_um mean_um]
foreach {flow groups} $flows {
  set nets [dict get $flow_nets $flow]
  set length [dict get $flow_length $flow]
  if {$nets == 0} {
    close $report
    error "data-flow report: no net found for $flow"
  }
  puts $report [format "%-20s %8d %14.0f %10.1f" $flow $nets $length [expr {$length / $nets}]]
}
close $report

# OUTPUT REGISTERS TO PADS
# Each forwarded port is traced back from its pad through buffers and the
# test multiplexer's function input to the register that launches it.
proc launching_register {pad_inst} {
  set iterm [$pad_inst findITerm c2p]
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      set iterm [$inst findITerm A0]
    } else {
      return $inst
    }
  }
  error "no register found behind [$pad_inst getName]"
}

set report [open $report_dir/${stage}_dataflow.rpt a]
puts $report ""
puts $report [format "%-20s %-56s %10s" pad register distance_um]
foreach pad_inst [$block getInsts] {
  if {![regexp {^pad_(res|phase)_} [$pad_inst getName]]} {
    continue
  }
  set register [launching_register $pad_inst]
  set pad_box [$pad_inst getBBox]
  set register_box [$register getBBox]
  set distance [expr {double(abs(([$pad_box xMin] + [$pad_box xMax]) / 2 - ([$register_box xMin] + [$register_box xMax]) / 2) \
    + abs(([$pad_box yMin] + [$pad_box yMax]) / 2 - ([$register_box yMin] + [$register_box yMax]) / 2)) / $dbu}]
  puts $report [format "%-20s %-56s %10.0f" [$pad_inst getName] [$register getName] $distance]
}
close $report
