proc fail {message {faults {}}} {
  puts "FAIL sdc: $message"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Every warning of the read counts, an object that matches nothing among them.
set sdc $::env(HANDOFF_SDC_FILE)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$failed} {
  fail "$sdc: $message"
}
set faults {}
foreach line [split $text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}
if {[llength $faults] > 0} {
  fail "[llength $faults] warnings reading $sdc" $faults
}

set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "$sdc defines no clock"
}
set propagated 0
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    incr propagated
  }
}
if {$propagated != $clocks} {
  fail "$sdc propagates $propagated of $clocks clocks"
}
puts "PASS sdc: [file tail $sdc] reads on the routed netlist without a warning, clocks $clocks, all propagated"
