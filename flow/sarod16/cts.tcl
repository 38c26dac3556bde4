set stage 4_1_cts
set stage_input $::env(PNR_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# CORE TREE
# The core clock enters at the south pad opposite the column gap. A trunk of
# placed buffers runs up the gap to a central tap, and branches go from it
# to each region of the floorplan: the two halves of column A, the gap
# between the columns, column B with the logic east of it, and the north
# strip. The tree builder then adds the leaves under each branch and under
# every gate and multiplexer. SRAM clock pins, the clock multiplexers' core
# inputs and the forwarded ports are fed from the branches and then delayed
# to their own targets.
proc macro_bounds {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${pattern}\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no macro matches $pattern"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Makes a buffer at a point, in dbu, that drives a new net. The detailed
# placer moves it to the nearest legal site.
set clock_cells {}
set clock_nets {}
proc clock_buffer {name master_name x y input_net} {
  global block clock_cells clock_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst == "NULL"} {
    error "cannot make clock buffer $name"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend clock_cells $inst
  lappend clock_nets $net
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Lays buffers from one point to another, first along x and then along y,
# no further apart than the clock pitch. Returns the last net.
proc clock_path {prefix from to input_net {cell ""}} {
  global dbu clock_branch_cell clock_pitch
  if {$cell == ""} {
    set cell $clock_branch_cell
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set pitch [expr {round($clock_pitch * $dbu)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {double($length) * $stage / $stages}]
    set along_x [expr {min($walked, abs($x1 - $x0))}]
    set along_y [expr {$walked - $along_x}]
    set x [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $along_x)}]
    set y [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * $along_y)}]
    set net [clock_buffer ${prefix}_$stage $cell $x $y $net]
  }
  return $net
}

# GEOMETRY
set core [$block getCoreArea]
lassign [macro_bounds {u_tpl0[./]u_sram}] column_a_x0 - column_a_x1 -
lassign [macro_bounds {u_ring0[./]u_sram}] column_b_x0 - column_b_x1 -
lassign [macro_bounds {u_ring3[./]u_sram}] - ring3_y0 - column_b_top
lassign [macro_bounds {u_ring2[./]u_sram}] - - - ring2_y1
lassign [macro_bounds {u_ring1[./]u_sram}] - ring1_y0 - -
lassign [macro_bounds {u_ring0[./]u_sram}] - - - ring0_y1
set gap_x [expr {($column_a_x1 + $column_b_x0) / 2}]
set tap_y [expr {[$core yMin] + round($clock_tap_y * $dbu)}]
set north_y $column_b_top

# SINKS
set pad [$block findInst $core_clock_pad]
if {$pad == "NULL"} {
  error "no pad $core_clock_pad"
}
set root_net [[$pad findITerm p2c] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
puts "CLOCK root net [$root_net getName] with [llength $sinks] sinks"

# TRUNK
set trunk_net [clock_path clk_trunk [list $gap_x [expr {[$core yMin] + round($clock_trunk_start * $dbu)}]] \
  [list $gap_x $tap_y] $root_net]
set trunk_count [llength $clock_cells]

# BRANCHES
# A sink belongs to the north branch above the top of column B, to the gap
# branch between the columns, to the branch of a ring pair's channel, and
# else to a half of column A or to the east branch. In one east branch, the
# tree builder took the gap's registers through eight levels from a branch
# end in column B and clocked them 0.35 ns after the median register (run
# 16), and the ring read registers in the pair channels came last behind
# their clock gates, fed from the branch end south of column B.
set branch_names {west_lower west_upper gap ring_low ring_high east north}
proc branch_of {x y} {
  global gap_x north_y tap_y column_a_x1 column_b_x0 column_b_x1 ring0_y1 ring1_y0 ring2_y1 ring3_y0
  if {$y >= $north_y} {
    return north
  }
  if {$x > $column_a_x1 && $x < $column_b_x0} {
    return gap
  }
  if {$x >= $column_b_x0 && $x <= $column_b_x1 && $y > $ring0_y1 && $y < $ring1_y0} {
    return ring_low
  }
  if {$x >= $column_b_x0 && $x <= $column_b_x1 && $y > $ring2_y1 && $y < $ring3_y0} {
    return ring_high
  }
  if {$x < $gap_x} {
    return [expr {$y < $tap_y ? "west_lower" : "west_upper"}]
  }
  return east
}

set srams {}
set mux_inputs {}
set branch_sinks [dict create]
foreach branch $branch_names {
  dict set branch_sinks $branch {}
}
set port_registers {}
foreach {pad_pattern side} $port_regions {
  foreach inst [$block getInsts] {
    if {[regexp $pad_pattern [$inst getName]]} {
      set register [lindex [port_cells $inst] end]
      if {[[$register findITerm CLK] getNet] != $root_net} {
        error "[$register getName] is not clocked straight from the core clock"
      }
      lappend port_registers $register
    }
  }
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[regexp {^sg13g2_mux2} [$master getName]]} {
    lappend mux_inputs $iterm
  } elseif {[lsearch -exact $port_registers $inst] >= 0} {
    continue
  } else {
    lassign [pin_xy $iterm] x y
    dict lappend branch_sinks [branch_of $x $y] $iterm
  }
}

# Each branch leaves the trunk at the buffer nearest the middle of its sinks
# and ends there. The north branch climbs the gap from the tap first, to
# pass west of the keep-out. Long branch wires across the columns came out
# of routing up to 0.15 ns slower than the tree's estimate, so the shortest
# way is taken.
set branch_nets [dict create]
set branch_feeds [dict create]
foreach branch $branch_names {
  set members [dict get $branch_sinks $branch]
  if {$members == {}} {
    puts "CLOCK branch $branch has no sinks"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
  set start_count [llength $clock_cells]
  if {$branch == "north"} {
    set driver_net [clock_buffer clk_${branch}_0 $clock_branch_cell $gap_x $tap_y $trunk_net]
    set driver_net [clock_path clk_north_climb [list $gap_x $tap_y] [list $gap_x $north_y] $driver_net]
    set start [list $gap_x $north_y]
  } else {
    set takeoff ""
    foreach net [lrange $clock_nets 0 [expr {$trunk_count - 1}]] {
      lassign [pin_xy [driver_of $net]] net_x net_y
      set distance [expr {abs($net_x - [lindex $centre 0]) + abs($net_y - [lindex $centre 1])}]
      if {$takeoff == "" || $distance < $takeoff_distance} {
        set takeoff $net
        set takeoff_distance $distance
        set takeoff_y $net_y
      }
    }
    set driver_net [clock_buffer clk_${branch}_0 $clock_branch_cell $gap_x $takeoff_y $takeoff]
    set start [list $gap_x $takeoff_y]
  }
  set leaf_net [clock_path clk_$branch $start $centre $driver_net]
  foreach iterm $members {
    move_load $iterm $leaf_net
  }
  dict set branch_nets $branch $leaf_net
  dict set branch_feeds $branch [lrange $clock_nets $start_count end-1]
  puts [format "CLOCK branch %-5s %5d sinks, ends at %.0f %.0f with %d buffers" $branch [llength $members] \
    [expr {double([lindex $centre 0] - [$core xMin]) / $dbu}] [expr {double([lindex $centre 1] - [$core yMin]) / $dbu}] \
    [expr {[llength $clock_cells] - $start_count}]]
}

# FEEDS
# SRAM clock pins, the clock multiplexers' core inputs and the forwarded
# ports get buffers of their own beside them, so that each can be set to its
# own time. SRAMs and ports are fed from the nearest net of the trunk or of
# a branch ahead of its leaves. The multiplexers, whose trees behind them
# are deep, are fed from the tap.
set feed_nets [lrange $clock_nets 0 [expr {$trunk_count - 1}]]
dict for {branch nets} $branch_feeds {
  lappend feed_nets {*}$nets
}
proc nearest_feed {x y} {
  global feed_nets
  set best ""
  set best_distance ""
  foreach net $feed_nets {
    lassign [pin_xy [driver_of $net]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The SRAM clock pins are left open until the tree is built, so that the
# tree builder does not balance them with the registers.
set feeds {}
foreach iterm $srams {
  $iterm disconnect
}
foreach iterm $mux_inputs {
  set inst [$iterm getInst]
  lassign [pin_xy $iterm] x y
  set net [clock_buffer clk_feed_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] $clock_feed_cell $x $y $trunk_net]
  move_load $iterm $net
  lappend feeds [list $iterm [lindex $clock_cells end]]
}

# Each forwarded port's registers share one feed, with a leaf buffer for
# every group of up to eight registers along the pads.
set port_groups [dict create]
foreach {pad_pattern side} $port_regions {
  foreach inst [$block getInsts] {
    if {[regexp $pad_pattern [$inst getName]]} {
      dict lappend port_groups $pad_pattern [lindex [port_cells $inst] end]
    }
  }
}
dict for {pad_pattern registers} $port_groups {
  set clock_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    lappend clock_pins $clock_pin
    lassign [pin_xy $clock_pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $clock_pins])}]
  set y [expr {round($sum_y / [llength $clock_pins])}]
  set name clk_port_[regsub -all {[^A-Za-z0-9]+} $pad_pattern {}]
  set port_net [clock_buffer $name $clock_feed_cell $x $y [nearest_feed $x $y]]
  set port_buffer [lindex $clock_cells end]
  set sorted [lsort -command {apply {{a b} {
    lassign [pin_xy $a] ax ay
    lassign [pin_xy $b] bx by
    expr {($ax + $ay) - ($bx + $by)}
  }}} $clock_pins]
  set groups [expr {int(ceil([llength $sorted] / 8.0))}]
  set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $members {
      lassign [pin_xy $pin] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set leaf_net [clock_buffer ${name}_$group $clock_feed_cell [expr {round($sum_x / [llength $members])}] \
      [expr {round($sum_y / [llength $members])}] $port_net]
    foreach pin $members {
      move_load $pin $leaf_net
    }
  }
  lappend feeds [list [lindex $clock_pins 0] $port_buffer]
}
puts "CLOCK [llength $clock_cells] placed clock buffers: $trunk_count on the trunk"

# RULES FOR THE TRUNK AND BRANCHES
# Double width and spacing on Metal4 and Metal5 halve the resistance of the
# long clock wires and keep signals from coupling into them.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set leaf_roots [dict values $branch_nets]
foreach net $clock_nets {
  if {[lsearch -exact $leaf_roots $net] >= 0 || [regexp {^clk_(feed|port)} [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
}
global_connect
detailed_placement

# LEAVES
# The tree builder adds the leaves under each branch and behind every gate
# and multiplexer, and balances them from the pad. The placed trunk, branches
# and feeds are kept as laid.
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
global_connect
detailed_placement

# TARGETS
# The reference is the latest mean arrival of the branches' registers,
# gated ones included. A branch that comes earlier gets delay buffers ahead
# of its last buffer, so that the feeds along it keep their time. An SRAM
# clock pin is delayed to lead the reference by its macro's lead, a port's
# registers to the reference itself, and a multiplexer's core input, which
# clocks only the capture mode, to the reference less the depth of the tree
# behind it.
foreach inst $clock_cells {
  unset_dont_touch [get_cells [$inst getName]]
}

# SRAM FEEDS
# The function and BIST clock pins of an SRAM share one feed.
set sram_feeds [dict create]
foreach iterm $srams {
  set inst [$iterm getInst]
  if {[dict exists $sram_feeds [$inst getName]]} {
    $iterm connect [dict get $sram_feeds [$inst getName]]
    continue
  }
  lassign [pin_xy $iterm] x y
  set net [clock_buffer clk_feed_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] $clock_feed_cell $x $y \
    [nearest_feed $x $y]]
  $iterm connect $net
  dict set sram_feeds [$inst getName] $net
  set feeds [linsert $feeds 0 [list $iterm [lindex $clock_cells end]]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_at {pin_name {clock core_clk}} {
  sta::with_output_to_variable report [list report_arrival -digits 4 $pin_name]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> name early late] &&
        $name == $clock && $late != "---"} {
      return $late
    }
  }
  error "no rising $clock arrival at $pin_name"
}

proc clock_at {pin_name} {
  sta::with_output_to_variable report [list report_arrival -digits 4 $pin_name]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> name early late] && $late != "---"} {
      return $name
    }
  }
  error "no clock arrives at $pin_name"
}

# Mean arrival at the registers under a net, through buffers and, if asked,
# through clock gates.
proc registers_under {net {through_gates 0}} {
  set registers {}
  set queue [list $net]
  while {$queue != {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf} $master] || ($through_gates && [regexp {^sg13g2_slgcp} $master])} {
        lappend queue [[output_of $inst] getNet]
      } elseif {[regexp {^sg13g2_s?dfr} $master]} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  if {$registers == {}} {
    error "no registers under [$net getName]"
  }
  return $registers
}

proc mean_arrival {pins {clock core_clk}} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [arrival_at [lindex $pins $index] $clock]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc add_delay {feed_inst} {
  global clock_delay_cell clock_cells
  set input [$feed_inst findITerm A]
  lassign [pin_xy $input] x y
  set name [$feed_inst getName]_delay[llength $clock_cells]
  set delayed [clock_buffer $name $clock_delay_cell $x $y [$input getNet]]
  move_load $input $delayed
  return [lindex $clock_cells end]
}

# Pads ahead of first_inst until the mean arrival at pins reaches target.
# After the first cell, the rest of the gap is filled at once.
proc pad_to {first_inst pins clock target} {
  global clock_target_tolerance clock_delay_limit
  set arrival [mean_arrival $pins $clock]
  set added 0
  set step ""
  while {$arrival < $target - $clock_target_tolerance && $added < $clock_delay_limit} {
    set count 1
    if {$step != "" && $step > 0.01} {
      set count [expr {max(1, min($clock_delay_limit - $added, int(($target - $arrival) / $step)))}]
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      set first_inst [add_delay $first_inst]
    }
    estimate_parasitics -placement
    set later [mean_arrival $pins $clock]
    set step [expr {($later - $arrival) / $count}]
    set arrival $later
    incr added $count
  }
  return [list $arrival $added]
}

set branch_pins [dict create]
set effective [dict create]
dict for {branch net} $branch_nets {
  dict set branch_pins $branch [registers_under $net 1]
  dict set effective "$branch branch" [mean_arrival [dict get $branch_pins $branch]]
}
set feed_depth [dict create]
foreach feed $feeds {
  lassign $feed iterm feed_inst
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set arrival [arrival_at $pin_name]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set depth [dict get $sram_clock_lead [$master getName]]
  } elseif {[regexp {^sg13g2_mux2} [$master getName]]} {
    set own_clock [clock_at [$inst getName]/A0]
    set depth [expr {[mean_arrival [registers_under [[output_of $inst] getNet] 1] $own_clock] \
      - [arrival_at [$inst getName]/A0 $own_clock]}]
  } else {
    set depth 0.0
  }
  dict set feed_depth $pin_name $depth
}
set reference [tcl::mathfunc::max {*}[dict values $effective]]
puts [format "CLOCK reference %.3f ns from the branches %s" $reference $effective]

set lead_report [open $report_dir/${stage}_leads.rpt w]
puts $lead_report [format "%-56s %-8s %8s %8s %8s %6s" pin kind target arrival lead delays]
dict for {branch pins} $branch_pins {
  set branch_end [[driver_of [dict get $branch_nets $branch]] getInst]
  lassign [pad_to $branch_end $pins core_clk $reference] arrival added
  puts $lead_report [format "%-56s %-8s %8.3f %8.3f %8.3f %6d" "$branch branch registers" branch $reference \
    $arrival [expr {$reference - $arrival}] $added]
}

# LEAF BALANCE
# Within one region of the floorplan the tree builder left registers 0.3 to
# 0.45 ns apart, those behind clock gates and far leaves the latest. Every
# leaf buffer whose registers come earlier than the balance point, the
# arrival that clock_balance_percentile of all the branches' registers
# reach, is delayed ahead of its input by whole delay cells. The balance
# point then stands as the reference for the SRAM pins, ports and
# multiplexers.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc leaf_groups {pins} {
  set groups [dict create]
  foreach pin_name $pins {
    lassign [split $pin_name /] inst_name term
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $term]
    set driver [[driver_of [$iterm getNet]] getInst]
    if {![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      continue
    }
    dict lappend groups [$driver getName] $pin_name
  }
  return $groups
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin_name $pins {
    set sum [expr {$sum + [pin_arrival $pin_name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set balance_count 0
proc delay_ahead {inst count} {
  global clock_delay_cell balance_count
  for {set cell 0} {$cell < $count} {incr cell} {
    set input [$inst findITerm A]
    lassign [pin_xy $input] x y
    set net [clock_buffer clk_balance_$balance_count $clock_delay_cell $x $y [$input getNet]]
    move_load $input $net
    incr balance_count
  }
}

proc spread_of {pins} {
  set arrivals [lsort -real [lmap pin_name $pins {pin_arrival $pin_name}]]
  set count [llength $arrivals]
  return [format "first %.3f median %.3f 99%% %.3f last %.3f" [lindex $arrivals 0] \
    [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 99 / 100}]] [lindex $arrivals end]]
}

estimate_parasitics -placement
set register_pins [concat {*}[dict values $branch_pins]]
set arrivals [lsort -real [lmap pin_name $register_pins {pin_arrival $pin_name}]]
set balance_point [lindex $arrivals [expr {[llength $arrivals] * $clock_balance_percentile / 100}]]
puts "CLOCK registers before balance: [spread_of $register_pins]"
set groups [leaf_groups $register_pins]
set delayed_leaves 0
foreach round {1 2} {
  dict for {leaf pins} $groups {
    set mean [group_mean $pins]
    if {$mean >= $balance_point - $clock_target_tolerance} {
      continue
    }
    set count [expr {$round == 1 ? max(1, int(($balance_point - $mean) / $clock_delay_step + 0.5)) : 1}]
    delay_ahead [[ord::get_db_block] findInst $leaf] $count
    if {$round == 1} {
      incr delayed_leaves
    }
  }
  estimate_parasitics -placement
}
puts [format "CLOCK balance point %.3f ns: %d of %d leaf buffers delayed by %d cells" $balance_point \
  $delayed_leaves [dict size $groups] $balance_count]
puts "CLOCK registers after balance: [spread_of $register_pins]"
set reference $balance_point

foreach feed $feeds {
  lassign $feed iterm feed_inst
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set depth [dict get $feed_depth $pin_name]
  set target [expr {$reference - $depth}]
  lassign [pad_to $feed_inst [list $pin_name] core_clk $target] arrival added
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : ([regexp {^sg13g2_mux2} [[$inst getMaster] getName]] ? "mux" : "port")}]
  puts $lead_report [format "%-56s %-8s %8.3f %8.3f %8.3f %6d" $pin_name $kind $target $arrival \
    [expr {$reference - $arrival}] $added]
}
close $lead_report
detailed_placement
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/${stage}_latency.rpt
report_cts > $report_dir/${stage}_tree.rpt
source $flow_dir/report_clock_tree.tcl
source $flow_dir/report_scan_enable.tcl
