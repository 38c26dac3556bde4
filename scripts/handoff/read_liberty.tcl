proc fail {message {faults {}}} {
  puts "FAIL liberty: $message"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}

# MODEL
set liberty $::env(HANDOFF_LIBERTY_FILE)
if {[catch {read_liberty $liberty} message]} {
  fail "$liberty: $message"
}
set cell [get_lib_cells -quiet */$::env(HANDOFF_TOP)]
if {[llength $cell] != 1} {
  fail "$liberty holds [llength $cell] cells named $::env(HANDOFF_TOP)"
}

# DIE AREA
set def [open $::env(HANDOFF_DEF)]
set def_units 0
set die {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def
if {$def_units == 0 || [llength $die] != 4} {
  fail "$::env(HANDOFF_DEF) gives no units or die area"
}
set die_width [expr {double([lindex $die 2] - [lindex $die 0]) / $def_units}]
set die_height [expr {double([lindex $die 3] - [lindex $die 1]) / $def_units}]
set die_area [expr {$die_width * $die_height}]
set area [get_property $cell area]
if {![string is double -strict $area]} {
  fail "$liberty gives $::env(HANDOFF_TOP) no area"
}

# The reader holds the area in single precision, 0.5 um2 apart at this size.
if {abs($area - $die_area) > 1.0} {
  fail "[file tail $liberty] gives $::env(HANDOFF_TOP) an area of [format %.0f $area] um2, the die is\
    $die_width x $die_height um ([format %.0f $die_area] um2)"
}
puts "PASS liberty: [file tail $liberty] gives $::env(HANDOFF_TOP) an area of [format %.0f $area] um2, the die's\
  $die_width x $die_height um"

set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [sta::liberty_port_direction $pin]
  }
}
set arcs 0
set roles {}
set ends {}
foreach arc_set [$cell timing_arc_sets] {
  incr arcs [llength [$arc_set timing_arcs]]
  dict incr roles [$arc_set role]
  dict lappend ends [[$arc_set to] bus_name] [$arc_set role]
}

# CLOCK TO OUTPUT
# The model is timed in a netlist of its own, from the clock to one output,
# so that the corners can be compared.
lassign $::env(HANDOFF_PROBE) clock output
set netlist [open $::env(HANDOFF_PROBE_NETLIST) w]
puts $netlist "module probe ($clock, $output);"
puts $netlist "  input $clock;"
puts $netlist "  output $output;"
puts $netlist "  $::env(HANDOFF_TOP) chip (.$clock\($clock\), .$output\($output\));"
puts $netlist "endmodule"
close $netlist
read_verilog $::env(HANDOFF_PROBE_NETLIST)
link_design probe
create_clock -name $clock -period 10.0 [get_ports $clock]
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_arrival -digits 3 [get_pins chip/$output]
set report [sta::redirect_string_end]
if {![regexp {\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $report -> rise_early rise_late fall_early fall_late]} {
  fail "no arrival at $output of the probe: $report"
}
set early [expr {min($rise_early, $fall_early)}]
set late [expr {max($rise_late, $fall_late)}]

# ROUTED PORTS
# Each port of the routed netlist under the model's mode: its direction,
# whether a clock enters there and whether case analysis holds it.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC_FILE)
set ports {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  set kind data
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind held
  } elseif {[get_property $port direction] == "input" && [sta::is_clock_src $pin]} {
    set kind clock
  }
  dict set ports [get_full_name $port] [list [get_property $port direction] $kind]
}
if {[dict size $ports] == 0} {
  fail "the routed netlist has no ports"
}

# Data inputs need a setup or hold check, outputs a delay from a clock or an
# input, and clock inputs any arc. Ports that the mode holds need none.
set faults {}
set held {}
dict for {name facts} $ports {
  lassign $facts direction kind
  if {![dict exists $pins $name]} {
    lappend faults "port $name is no pin of the model"
    continue
  }
  if {[dict get $pins $name] != $direction} {
    lappend faults "pin $name is [dict get $pins $name], the port is $direction"
  }
  set port_roles [expr {[dict exists $ends $name] ? [dict get $ends $name] : {}}]
  if {$kind == "held"} {
    lappend held $name
  } elseif {$kind == "clock"} {
    if {[llength $port_roles] == 0} {
      lappend faults "clock input $name has no arc"
    }
  } elseif {$direction == "input"} {
    if {"setup" ni $port_roles && "hold" ni $port_roles} {
      lappend faults "input $name has no setup or hold check"
    }
  } elseif {"Reg Clk to Q" ni $port_roles && "combinational" ni $port_roles} {
    lappend faults "output $name has no delay arc"
  }
}
if {[dict size $pins] != [dict size $ports]} {
  lappend faults "[dict size $pins] pins, the routed netlist has [dict size $ports] ports"
}
if {[llength $faults] > 0} {
  fail "$liberty does not match the routed ports" $faults
}

puts "PASS liberty: [file tail $liberty], cell $::env(HANDOFF_TOP) with [dict size $pins] pins and $arcs arcs\
  ([join [lmap {role count} $roles {string cat $role " " $count}] {, }]); held by the mode: [join $held { }]"
puts "CLOCK TO OUTPUT $clock $output $early $late"
