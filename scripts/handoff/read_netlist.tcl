proc fail {message {faults {}}} {
  puts "FAIL netlist: $message"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}

# ROUTED LAYOUT
set def [open $::env(HANDOFF_DEF)]
set components -1
set pins -1
while {[gets $def line] >= 0} {
  regexp {^COMPONENTS (\d+) ;} $line -> components
  if {[regexp {^PINS (\d+) ;} $line -> pins]} {
    break
  }
}
close $def
if {$components < 0 || $pins < 0} {
  fail "$::env(HANDOFF_DEF) gives no count of components or pins"
}

# NETLIST WITH SUPPLIES
# Linked against the cells' LEF views, which hold the supply pins.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
set netlist $::env(HANDOFF_NETLIST_FILE)
if {[catch {read_verilog $netlist} message]} {
  fail "$netlist: $message"
}
link_design $::env(HANDOFF_TOP)
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$netlist does not link"
}

set faults {}
set instances [llength [$block getInsts]]
if {$instances != $components} {
  lappend faults "$instances instances, the DEF has $components components"
}
set ports [llength [$block getBTerms]]
if {$ports != $pins} {
  lappend faults "$ports ports, the DEF has $pins pins"
}
set supply_pins 0
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$pin getNet] == "NULL"} {
      lappend faults "supply pin [$instance getName]/[[$pin getMTerm] getName] is open"
    }
  }
}
if {[llength $faults] > 0} {
  fail "$netlist does not match the routed layout" [lrange $faults 0 19]
}
puts "PASS netlist: [file tail $netlist] links with $instances instances, $ports ports and $supply_pins supply pins, none open"
