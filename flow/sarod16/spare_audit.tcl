# SPARE RECORD
# The place stage writes where each spare stands and what its pins meet.
# Every later stage reads its input against that record, so that a spare
# that repair removed, used or moved further than legalization is found at
# once. A spare flop's clock pin may move from the root to a leaf of the tree.
proc spare_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "-" : [$net getName]}]
    }
  }
  return $pins
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc write_spare_record {file_name} {
  set out [open $file_name w]
  foreach inst [spare_cells] {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [spare_pins $inst]]
  }
  close $out
}

proc audit_spares {file_name limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set in [open $file_name]
  set faults {}
  set count 0
  set moved 0
  while {[gets $in line] >= 0} {
    lassign $line name master x y - pins
    incr count
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      lappend faults "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] != $master} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {![regexp {^sg13g2_s?df} $master] && ![$inst isDoNotTouch]} {
      lappend faults "$name is no longer dont_touch"
    }
    lassign [$inst getLocation] now_x now_y
    set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
    set moved [expr {max($moved, $distance)}]
    if {$distance > round($limit * $dbu)} {
      lappend faults [format "%s moved %.2f um" $name [expr {double($distance) / $dbu}]]
    }
    foreach {pin net} [spare_pins $inst] {
      set recorded [dict get $pins $pin]
      if {$pin == "CLK"} {
        set clock [[$inst findITerm CLK] getNet]
        if {$net != $recorded && ($clock == "NULL" || [$clock getSigType] != "CLOCK")} {
          lappend faults "$name/CLK is not on a clock net"
        }
      } elseif {$net != $recorded} {
        lappend faults "$name/$pin on $net, was $recorded"
      }
    }
  }
  close $in
  if {$count == 0} {
    lappend faults "no spare cells in $file_name"
  }
  foreach inst [spare_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![string match spare_* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![string match spare_* [[$other getInst] getName]]} {
          lappend faults "[$net getName] reaches [[$other getInst] getName]"
        }
      }
    }
  }
  if {[llength [spare_cells]] != $count} {
    lappend faults "[llength [spare_cells]] spare cells in the design, $count recorded"
  }
  puts [format "SPARE audit: %d cells, farthest move %.2f um, %d faults" $count [expr {double($moved) / $dbu}] [llength $faults]]
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "SPARE fault: $fault"
    }
    error "spare cells changed since placement"
  }
}
