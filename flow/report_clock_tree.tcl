# CLOCK TREE
# Buffers and inverters that drive clock nets, their area, and the routed
# length of the clock nets, by clock net kind.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffers 0
set buffer_area 0.0
set wire_length 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  incr clock_nets
  set wire [$net getWire]
  if {$wire != "NULL"} {
    incr wire_length [$wire getLength]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
      incr buffers
      set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
set report [open $report_dir/${stage}_clock_tree.rpt w]
puts $report [format "clock nets %d, clock buffers %d, buffer area %.0f um2, routed clock wire %.0f um" \
  $clock_nets $buffers $buffer_area [expr {double($wire_length) / $dbu}]]
close $report
