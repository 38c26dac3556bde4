# SCAN STITCH
# Runs after a first global placement. Flops are grouped by the clock branch
# that reaches them, ordered by place, and cut into chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst == "NULL"} {
    error "no pad $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "$pad/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# clock multiplexer or pad that starts its branch. Returns the branch and
# whether the clock arrives inverted.
proc clock_branch {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Snake order in horizontal bands, so that neighbours in a chain sit close.
proc snake_key {inst band} {
  lassign [location_um $inst] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {100000.0 - $x}]
  }
  return [expr {$row * 100000.0 + $x}]
}

proc snake_sort {insts band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [snake_key $inst $band] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# FLOPS BY BRANCH
set scan_masters [dict values $scan_twins]
set branches [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [clock_branch [$inst findITerm CLK]] branch inverted
  dict lappend branches $branch [list $inst $inverted]
  incr flop_count
}
if {$flop_count == 0} {
  error "no scan flops to stitch"
}

# Within a branch the falling-edge flops come first, because a rising-edge
# flop ahead of a falling-edge one would pass its data on in the same cycle.
set band 50.0
set segments {}
dict for {branch members} $branches {
  set falling {}
  set rising {}
  foreach member $members {
    lassign $member inst inverted
    if {$inverted} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat [snake_sort $falling $band] [snake_sort $rising $band]]

  # Nor does a branch end on a synchronizer's first stage, since the lockup
  # latch after it would be a second load of that stage. The nearest plain
  # flop before it takes the end.
  set last [expr {[llength $order] - 1}]
  if {[string match *${synchronizer_pattern}*u_stage1 [[lindex $order $last] getName]]} {
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *${synchronizer_pattern}* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index >= 0} {
      set plain [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $plain
    }
  }
  set first [lindex $order 0]
  lappend segments [list [snake_key $first $band] $branch $order]
}
set sequence {}
foreach segment [lsort -real -index 0 $segments] {
  lassign $segment key branch order
  foreach inst $order {
    lappend sequence [list $inst $branch]
  }
}

# CHAINS
# Equal lengths. A chain never ends on a synchronizer, so such a tail flop
# trades places with the nearest plain flop before it.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *${synchronizer_pattern}* [[lindex $members $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer flops"
  }
  if {$index != $last} {
    set plain [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $plain
  }
  lappend chains $members
}

# Follows a net back through buffers and inverters. Returns the net at the
# start and whether it arrives inverted.
proc trace_back {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver == ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Finds the multiplexer in front of an output pad whose select is test_mode.
# Its test input is tied low until the chain is stitched. Returns that pin
# and whether the pad sees the chain inverted.
set test_mode_net [pad_net $test_mode_pad p2c]
proc scan_out_pin {pad test_mode_net} {
  lassign [trace_back [pad_net $pad c2p]] net inverted
  set driver [net_driver $net]
  if {$driver != "" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    set mux [$driver getInst]
    lassign [trace_back [[$mux findITerm S] getNet]] select select_inverted
    if {$select == $test_mode_net} {
      return [list [$mux findITerm [expr {$select_inverted ? "A0" : "A1"}]] $inverted]
    }
  }
  error "no test_mode multiplexer in front of $pad"
}

proc tie_high {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $net
  return $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# STITCH
set list_file [open $pnr_dir/scan_chains.txt w]
puts $list_file "# chain position instance kind branch edge"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [pad_net [lindex $scan_in_pads $chain] p2c]
  set previous_branch ""
  set previous_clock ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst branch
    if {$previous_branch != "" && $branch != $previous_branch} {
      set name scan_lockup_${chain}_${position}
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
      set latch_out [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm RESET_B] connect [tie_high $name]
      [$latch findITerm Q] connect $latch_out
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$block findInst ${name}_tie] setLocation $x $y
      [$block findInst ${name}_tie] setPlacementStatus PLACED
      puts $list_file "$chain $position $name lockup $previous_branch -"
      set previous $latch_out
      incr position
      incr lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in connect $previous
    set edge [expr {[lindex [clock_branch [$inst findITerm CLK]] 1] ? "fall" : "rise"}]
    puts $list_file "$chain $position [$inst getName] flop $branch $edge"
    set previous [q_net $inst]
    set previous_inst $inst
    set previous_branch $branch
    set previous_clock [[$inst findITerm CLK] getNet]
    incr position
  }

  lassign [scan_out_pin [lindex $scan_out_pads $chain] $test_mode_net] out_pin out_inverted
  set old [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  puts $list_file "$chain $position [lindex $scan_out_pads $chain] out - [expr {$out_inverted ? "inverted" : "direct"}]"
  if {$old != "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
close $list_file
puts "SCAN $scan_chains chains, $flop_count flops, $lockups lockup latches, [dict size $branches] clock branches"
