# SCAN ENABLE TREE
# Walks the buffers and inverters below the scan_en pad and reports their
# count, the deepest level and the largest fanout, so that an unbuffered
# enable shows.
set block [ord::get_db_block]
set root [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
set level_nets [list $root]
set buffers 0
set depth 0
set largest_fanout 0
set sinks 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
  }
  if {[llength $next]} {
    incr depth
  }
  set level_nets $next
}
set summary "SCAN scan_en tree: $buffers buffers, $depth levels, $sinks loads, largest fanout $largest_fanout"
puts $summary
set report [open $report_dir/${stage}_scan_enable.rpt w]
puts $report $summary
close $report
