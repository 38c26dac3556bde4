set stage eco1_1_edit
set stage_input $::env(ECO_START)
set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco1_settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $pnr_dir/reports
file mkdir $report_dir
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# CELL KINDS
proc is_sequential {master} {
  set name [$master getName]
  return [expr {[$master getType] != "CORE" || [string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]
                || [string match sg13g2_*lgcp* $name] || $name == "sg13g2_sighold"}]
}
proc is_space {master} {
  global fill_cells decap_cells
  set name [$master getName]
  if {[lsearch -exact $fill_cells $name] >= 0} {
    return fill
  }
  if {[dict exists $decap_cells $name]} {
    return decap
  }
  return ""
}

# EDITS
# The new cells, nets and connections that the cone comparison wrote.
source $eco_edits
set touched_nets {}
foreach name $eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name $eco_released_nets {
  dict set touched_nets [[$block findNet $name] getName] 1
}

# SWEEP
# Logic that drove only the changed registers' old inputs goes, with the
# antenna diodes on its nets.
set removed_cells {}
set freed_sites {}
proc take_out {inst} {
  global removed_cells freed_sites
  lappend removed_cells [$inst getName]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend freed_sites [list [$box xMin] [$box xMax] [$box yMin]]
  }
  odb::dbInst_destroy $inst
}
set work $eco_released_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net == "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] == $antenna_diode} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver == "" || [is_sequential [$driver getMaster]]} {
    continue
  }
  foreach diode $diodes {
    take_out $diode
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input != "NULL" && ![$iterm isSpecial] && [$iterm isInputSignal]} {
      $iterm disconnect
      dict set touched_nets [$input getName] 1
      lappend work [$input getName]
    }
  }
  take_out $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO swept [llength $removed_cells] cells"

# ROWS OF FILL
# Each row holds its filler, decap and free intervals, sorted by x, as
# {x0 x1 kind name}. The sites of the swept cells are free from the start,
# and what the new cells leave of them is filled again, since a hole in a
# row breaks the N-well. The rows' orientations come from the floorplan.
set row_orient {}
set row_grid {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
  dict set row_grid $y [expr {$x % [[$row getSite] getWidth]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set spaces {}
foreach inst [$block getInsts] {
  set kind [is_space [$inst getMaster]]
  if {$kind == ""} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend spaces $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $kind [$inst getName]]
}
foreach site $freed_sites {
  lassign $site x0 x1 y
  dict lappend spaces $y [list $x0 $x1 free ""]
}
dict for {y intervals} $spaces {
  dict set spaces $y [lsort -integer -index 0 $intervals]
}

# Best place in one row for a cell of the given width: {cost x first last}
# over the intervals first to last that it covers, or {} where none fits.
proc best_in_row {intervals width target_x distance_y} {
  global site_width eco_decap_penalty
  set best {}
  set count [llength $intervals]
  set first 0
  while {$first < $count} {
    set last $first
    while {$last + 1 < $count && [lindex $intervals [expr {$last + 1}] 0] == [lindex $intervals $last 1]} {
      incr last
    }
    set run_start [lindex $intervals $first 0]
    set run_end [lindex $intervals $last 1]
    if {$run_end - $run_start >= $width} {
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($run_start, min($run_end - $width, $x))}]
      set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
      set from -1
      set to -1
      set decap 0
      for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $intervals $index] x0 x1 kind
        if {$x1 > $x && $x0 < $x + $width} {
          if {$from < 0} {
            set from $index
          }
          set to $index
          if {$kind == "decap"} {
            incr decap [expr {$x1 - $x0}]
          }
        }
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + $distance_y + $eco_decap_penalty * 1000.0 * $decap / $site_width}]
      if {$best == "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $from $to]
      }
    }
    set first [expr {$last + 1}]
  }
  return $best
}

# Places the instance at the best place near the target, taking out the
# filler and decap it covers and keeping what is left as free intervals.
set removed_fill {}
set removed_decap {}
proc place_in_fill {inst target_x target_y} {
  global spaces row_orient row_pitch eco_search_rows block removed_fill removed_decap
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_y ""
  foreach y [dict keys $spaces] {
    set distance [expr {abs($y - $target_y)}]
    if {$distance > $eco_search_rows * $row_pitch} {
      continue
    }
    set found [best_in_row [dict get $spaces $y] $width $target_x $distance]
    if {$found != "" && ($best == "" || [lindex $found 0] < [lindex $best 0])} {
      set best $found
      set best_y $y
    }
  }
  if {$best == ""} {
    error "no room for [$inst getName] within $eco_search_rows rows of ($target_x, $target_y)"
  }
  lassign $best cost x from to
  set intervals [dict get $spaces $best_y]
  set left [lindex $intervals $from 0]
  set right [lindex $intervals $to 1]
  foreach interval [lrange $intervals $from $to] {
    lassign $interval x0 x1 kind name
    if {$kind == "free"} {
      continue
    }
    if {$kind == "fill"} {
      lappend removed_fill $name
    } else {
      lappend removed_decap [list $name [[[$block findInst $name] getMaster] getName]]
    }
    odb::dbInst_destroy [$block findInst $name]
  }
  set replacement {}
  if {$left < $x} {
    lappend replacement [list $left $x free ""]
  }
  if {$x + $width < $right} {
    lappend replacement [list [expr {$x + $width}] $right free ""]
  }
  dict set spaces $best_y [concat [lrange $intervals 0 [expr {$from - 1}]] $replacement [lrange $intervals [expr {$to + 1}] end]]
  $inst setOrient [dict get $row_orient $best_y]
  $inst setLocation $x $best_y
  $inst setPlacementStatus PLACED
}

# TARGETS
# Each new cell aims at the mean of the placed cells and targets it
# connects to, over nets of up to 40 pins, each pin weighted by one over
# the other pins of its net, so that a wide net does not pull a cell away
# from its two-pin neighbours. Clock, reset and scan pins are joined after
# placement.
set new_insts {}
foreach name $eco_new_cells {
  lappend new_insts [$block findInst $name]
}
set targets {}
for {set sweep 0} {$sweep < 30} {incr sweep} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      set weight [expr {1.0 / max(1, [llength [$net getITerms]] - 1)}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour == $inst} {
          continue
        }
        if {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced]} {
          set x [expr {([[$neighbour getBBox] xMin] + [[$neighbour getBBox] xMax]) / 2.0}]
          set y [expr {([[$neighbour getBBox] yMin] + [[$neighbour getBBox] yMax]) / 2.0}]
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set count [expr {$count + $weight}]
      }
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# PLACEMENT
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $targets [$inst getName]] x y
  place_in_fill $inst [expr {int($x)}] [expr {int($y) - $row_pitch / 2}]
}

# NEW REGISTERS
# Each takes the clock leaf, reset net and scan enable of the nearest old
# register with its clock and reset whose net on that pin has room under
# the fanout limit.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest {inst names} {
  global block
  lassign [centre $inst] x y
  set best ""
  foreach name $names {
    set other [$block findInst $name]
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc nearest_with_room {inst names pin} {
  global block eco_max_fanout
  lassign [centre $inst] x y
  set best ""
  foreach name $names {
    set other [$block findInst $name]
    set net [[$other findITerm $pin] getNet]
    if {[sinks $net] >= $eco_max_fanout} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no register near [$inst getName] has room on its $pin net"
  }
  return $best
}
set new_flops {}
foreach {name group} $eco_new_registers {
  set flop [$block findInst $name]
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_with_room $flop [dict get $eco_register_groups $group] $pin]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  lappend new_flops [list $flop $group]
  puts "ECO [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
}

# SCAN CHAINS
# Each new register joins the chain whose old register of its clock branch
# is nearest, among the chains that it leaves within the spread of lengths
# that the settings allow.
set chain_file [open $eco_start_chains]
set chains {}
foreach line [split [string trimright [read $chain_file] \n] \n] {
  if {![string match #* $line]} {
    lassign $line chain position name kind branch edge
    dict lappend chains $chain [list [string map {\\ ""} $name] $kind $branch $edge]
  }
}
close $chain_file
set group_centres {}
foreach {name group} $eco_new_registers {
  if {![dict exists $group_centres $group]} {
    set centres {}
    foreach member [dict get $eco_register_groups $group] {
      dict set centres [string map {\\ ""} $member] [centre [$block findInst $member]]
    }
    dict set group_centres $group $centres
  }
}
proc chain_length {entries} {
  return [llength [lsearch -all -index 1 $entries flop]]
}
foreach entry $new_flops {
  lassign $entry flop group
  set centres [dict get $group_centres $group]
  lassign [centre $flop] x y
  set lengths [lmap chain [dict keys $chains] {chain_length [dict get $chains $chain]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set best ""
  dict for {chain entries} $chains {
    if {max($longest, [chain_length $entries] + 1) - $shortest > $eco_chain_spread} {
      continue
    }
    set count [llength $entries]
    for {set index 0} {$index + 1 < $count} {incr index} {
      lassign [lindex $entries $index] name kind branch edge
      lassign [lindex $entries [expr {$index + 1}]] next_name next_kind next_branch next_edge
      if {$kind != "flop" || ![dict exists $centres $name] || $next_kind != "flop" || $next_branch != $branch
          || $next_edge != $edge} {
        continue
      }
      lassign [dict get $centres $name] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best [list $chain $index $branch $edge $next_name]
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    error "no link of a chain that can grow joins two old registers of [$flop getName]'s branch"
  }
  lassign $best chain index branch edge next_name
  set after [$block findInst $next_name]
  set scan_source [[$after findITerm SCD] getNet]
  [$flop findITerm SCD] connect $scan_source
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
  dict set touched_nets [$scan_source getName] 1
  dict set touched_nets [[[$flop findITerm Q] getNet] getName] 1
  set plain [string map {\\ ""} [$flop getName]]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list $plain flop $branch $edge]]
  puts "ECO [$flop getName] joins scan chain $chain after [lindex [dict get $chains $chain] $index 0]"
}
set chain_out [open $pnr_dir/scan_chains.txt w]
puts $chain_out "# chain position instance kind branch edge"
dict for {chain entries} $chains {
  set position 0
  foreach entry $entries {
    lassign $entry name kind branch edge
    puts $chain_out "$chain $position [string map {\[ \\\[ \] \\\]} $name] $kind $branch $edge"
    incr position
  }
}
close $chain_out

# REPAIR OF THE TOUCHED NETS
# Slew, load and fanout are repaired on the nets that the ECO touched and
# on no other, and no start cell is resized. The buffers go into fill
# beside the place that the repair gave them.
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
# A new cell that repair sizes up no longer fits the interval that it was
# given, so its place is given back and it is placed again.
proc give_back {x y width} {
  global spaces
  set intervals [dict get $spaces $y]
  lappend intervals [list $x [expr {$x + $width}] free ""]
  dict set spaces $y [lsort -integer -index 0 $intervals]
}

set new_places [dict create]
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    dict set new_places $name [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $eco_new_cells]
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] != "NULL"} {
    unset_dont_touch [get_nets -quiet $name]
  }
}
estimate_parasitics -placement
tee -file $report_dir/${stage}_repair.rpt [list repair_design -cap_margin $cap_margin -slew_margin $slew_margin]

# The new cells take their places from fill, so a wire of the new logic can
# be long. Setup is repaired by sizing and buffering on the new cells and the
# touched nets alone: start cells stay dont_touch and unmoved, and the last
# steps, which may change the clock tree, are left out.
tee -file $report_dir/${stage}_setup_repair.rpt [list repair_timing -setup -setup_margin $eco_setup_margin \
  -sequence "size,swap" -skip_gate_cloning -skip_last_gasp -skip_size_down]
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend repair_buffers $inst
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set resized 0
dict for {name place} $new_places {
  set inst [$block findInst $name]
  lassign $place width x y
  if {[[$inst getMaster] getWidth] != $width} {
    give_back $x $y $width
    place_in_fill $inst $x $y
    incr resized
  }
}
puts "ECO repair sized up $resized new cells, placed again"
foreach inst $repair_buffers {
  lassign [$inst getLocation] x y
  place_in_fill $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "ECO repair added [llength $repair_buffers] buffers"

# FREE INTERVALS
# What the new cells left of the filler and decap they replaced is filled
# again with filler cells of the ECO's own names.
set fill_widths {}
foreach master $fill_cells {
  dict set fill_widths $master [[$db findMaster $master] getWidth]
}
set added_fill 0
dict for {y intervals} $spaces {
  foreach interval $intervals {
    lassign $interval x0 x1 kind
    if {$kind != "free"} {
      continue
    }
    set x $x0
    foreach master $fill_cells {
      set width [dict get $fill_widths $master]
      while {$x + $width <= $x1} {
        incr added_fill
        set fill [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}_fill_$added_fill]
        $fill setOrient [dict get $row_orient $y]
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        incr x $width
      }
    }
    if {$x != $x1} {
      error "a free interval at ($x0, $y) is not a whole number of sites"
    }
  }
}
global_connect
check_placement

# ROUTES OF THE TOUCHED NETS
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# REPORTS
set decap_capacitance 0.0
foreach entry $removed_decap {
  set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells [lindex $entry 1]]}]
}
set summary [open $report_dir/${stage}.rpt w]
puts $summary "start cells $start_cells"
puts $summary "new registers [llength $new_flops]"
puts $summary "new gates [expr {[llength $eco_new_cells] - [llength $new_flops]}]"
puts $summary "swept cells [llength $removed_cells]"
puts $summary "filler removed [llength $removed_fill]"
puts $summary "decap removed [llength $removed_decap]"
puts $summary [format "decap capacitance removed %.3f pF" $decap_capacitance]
puts $summary "repair buffers [llength $repair_buffers]"
puts $summary "filler added $added_fill"
puts $summary "nets touched [dict size $touched_nets]"
close $summary
set listing [open $report_dir/${stage}_removed.txt w]
foreach name $removed_cells {
  puts $listing "swept $name"
}
foreach name $removed_fill {
  puts $listing "filler $name"
}
foreach entry $removed_decap {
  puts $listing "decap [lindex $entry 0]"
}
close $listing
set listing [open $report_dir/${stage}_added.txt w]
foreach entry $new_flops {
  puts $listing "register [string map {\\ ""} [[lindex $entry 0] getName]]"
}
foreach name $eco_new_cells {
  if {[string match ${eco_prefix}_cell* $name]} {
    puts $listing "gate $name"
  }
}
foreach inst $repair_buffers {
  puts $listing "buffer [$inst getName]"
}
for {set index 1} {$index <= $added_fill} {incr index} {
  puts $listing "filler ${eco_prefix}_fill_$index"
}
close $listing
set listing [open $report_dir/${stage}_touched.txt w]
puts $listing [join [lsort [dict keys $touched_nets]] \n]
close $listing
puts "ECO [llength $new_flops] registers and [expr {[llength $eco_new_cells] - [llength $new_flops]}] gates added,\
  [llength $removed_cells] cells swept, [llength $removed_fill] filler and [llength $removed_decap] decap cells taken out,\
  $added_fill filler cells added, [dict size $touched_nets] nets touched"

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
