set stage 4_2_repair
set stage_input $::env(PNR_DIR)/4_1_cts.odb
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM INPUT BUFFERS
# An SRAM input whose driver stands more than sram_buffer_distance away gets
# a buffer beside it, shared by the pins of that net within
# sram_buffer_group of one another (the two macros of a ring pair face one
# channel). The ring write data runs from the ring0/ring1 channel to the
# ring2/ring3 channel, about 750 um round ring1, and the repair's buffers
# at its far end left four such nets over the macros' transition limit
# (0.606 ns against 0.595 at the slow corner, run 16).
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set buffer_master [[ord::get_db] findMaster $sram_buffer_cell]
if {$buffer_master == "NULL"} {
  error "no cell $sram_buffer_cell"
}
set far_limit [expr {round($sram_buffer_distance * $dbu)}]
set group_limit [expr {round($sram_buffer_group * $dbu)}]
set far_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    lassign [pin_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      dict lappend far_pins [$net getName] $iterm
    }
  }
}

set sram_buffers 0
dict for {net_name iterms} $far_pins {
  set net [$block findNet $net_name]
  set groups {}
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $group_limit} {
        lset groups $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group - - members
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [pin_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name sram_input_$sram_buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_out]
    $buffer setLocation [expr {round($sum_x / [llength $members]) - [$buffer_master getWidth] / 2}] \
      [expr {round($sum_y / [llength $members]) - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr sram_buffers
  }
}
puts "SRAM [dict size $far_pins] nets reach SRAM inputs from afar, $sram_buffers buffers placed beside the pins"
global_connect
detailed_placement

# REPAIR BEHIND THE TREE
# Setup in every scene, then hold in every scene with margin. Setup repair
# keeps the logic as synthesized, so that the routed netlist stays easy to
# prove equal to the RTL.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
source $flow_dir/report_timing.tcl
report_clock_latency -digits 3 > $report_dir/${stage}_latency.rpt
