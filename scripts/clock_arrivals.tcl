# CLOCK ARRIVALS
# Writes the clock arrival at every register and SRAM clock pin of the
# function mode, one corner a session, with the routed parasitics. Lockup
# latches serve only the shift and are left out. Each row
# holds the early and late arrival of the edge that the pin takes and the
# arrival of the same edge at the clock's pad.
set corner $::env(CLOCK_CORNER)
set macro_masters $::env(CLOCK_MACROS)

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Returns the clocks that arrive rising at the pin, each with the source
# edge and the early and late arrival from that edge.
proc rising_arrivals {pin} {
  sta::with_output_to_variable report [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line == ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
      error "unread arrival line at [get_full_name $pin]: $line"
    }
    if {$early == "---"} {
      continue
    }
    set waveform [[lindex [get_clocks $name] 0] waveform]
    set source [sta::time_sta_ui [lindex $waveform [expr {$edge == "^" ? 0 : 1}]]]
    dict lappend found $name [list $edge [expr {$early - $source}] [expr {$late - $source}]]
  }
  return $found
}

# PADS
set pad_arrival {}
foreach name $::env(CLOCK_NAMES) {
  set clock [lindex [get_clocks $name] 0]
  if {$clock == ""} {
    error "no clock $name"
  }
  set source_ports [$clock sources]
  if {[llength $source_ports] != 1} {
    error "clock $name has [llength $source_ports] sources"
  }
  set pad_pins [get_pins -of_objects [get_nets [get_full_name [lindex $source_ports 0]]]]
  if {[llength $pad_pins] != 1} {
    error "the port of $name reaches [llength $pad_pins] pins, not its pad alone"
  }
  # Both source edges are kept, so that a register on the falling edge is
  # measured from the falling edge at the pad.
  sta::with_output_to_variable report [list report_arrival -digits 4 [lindex $pad_pins 0]]
  set waveform [$clock waveform]
  foreach line [split $report \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> line_clock edge \
          rise_early rise_late fall_early fall_late] || $line_clock != $name} {
      continue
    }
    set times [expr {$edge == "^" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    if {[lsearch $times ---] >= 0} {
      error "the $edge edge of $name does not reach its pad as sent"
    }
    set source [sta::time_sta_ui [lindex $waveform [expr {$edge == "^" ? 0 : 1}]]]
    dict set pad_arrival $name $edge [list [expr {[lindex $times 0] - $source}] [expr {[lindex $times 1] - $source}]]
  }
  foreach edge {^ v} {
    if {![dict exists $pad_arrival $name $edge]} {
      error "no arrival of the $edge edge of $name at its pad"
    }
  }
}

# SINKS
# Every edge-triggered register and SRAM takes exactly one of the clocks.
set table [open $::env(CLOCK_OUT) w]
puts $table [join {corner clock edge pin kind early_ns late_ns pad_early_ns pad_late_ns} \t]
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrivals [rising_arrivals $pin]
  set clocks [dict keys $arrivals]
  if {[llength $clocks] != 1 || [lsearch -exact $::env(CLOCK_NAMES) [lindex $clocks 0]] < 0 ||
      [llength [dict get $arrivals [lindex $clocks 0]]] != 1} {
    error "[get_full_name $pin] takes the rising edges [dict keys $arrivals], not one of a named clock"
  }
  set name [lindex $clocks 0]
  lassign [lindex [dict get $arrivals $name] 0] edge early late
  lassign [dict get $pad_arrival $name $edge] pad_early pad_late
  set master [get_name [[$pin instance] liberty_cell]]
  set kind [expr {[lsearch -exact $macro_masters $master] >= 0 ? "sram" : "register"}]
  set edge_name [expr {$edge == "^" ? "rise" : "fall"}]
  puts $table [join [list $corner $name $edge_name [get_full_name $pin] $kind $early $late $pad_early $pad_late] \t]
  dict incr sinks $name
}

# FORWARDED PORTS
# Each forwarded clock and its data ports, as the arrival at the pad of the
# core clock edge that launches them, from the core clock's pad. The pad's
# own pin is read, since the forwarded clock's port is a clock source.
proc port_arrival {port} {
  set pad_pins [get_pins -of_objects [get_nets [get_full_name $port]]]
  if {[llength $pad_pins] != 1} {
    error "port [get_full_name $port] reaches [llength $pad_pins] pins, not its pad alone"
  }
  sta::with_output_to_variable report [list report_arrival -digits 4 [lindex $pad_pins 0]]
  set early ""
  set late ""
  foreach line [split $report \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge \
          rise_early rise_late fall_early fall_late] || $name != "core_clk" || $edge != "^"} {
      continue
    }
    foreach {one_early one_late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$one_early == "---"} {
        continue
      }
      set early [expr {$early == "" ? $one_early : min($early, $one_early)}]
      set late [expr {$late == "" ? $one_late : max($late, $one_late)}]
    }
  }
  if {$early == ""} {
    error "no core_clk arrival at port [get_full_name $port]"
  }
  return [list $early $late]
}

lassign [dict get $pad_arrival core_clk ^] core_pad_early core_pad_late
foreach group $::env(CLOCK_PORTS) {
  lassign [split $group =] forwarded data_patterns
  set clock_ports [get_ports $forwarded]
  set data_ports [get_ports [split $data_patterns ,]]
  if {[llength $clock_ports] != 1 || [llength $data_ports] == 0} {
    error "forwarded port $forwarded or its data ports are missing"
  }
  foreach port [concat $clock_ports $data_ports] {
    lassign [port_arrival $port] early late
    set kind [expr {[get_full_name $port] == $forwarded ? "port_clock" : "port_data"}]
    puts $table [join [list $corner $forwarded rise [get_full_name $port] $kind $early $late $core_pad_early $core_pad_late] \t]
  }
}
close $table
foreach name $::env(CLOCK_NAMES) {
  if {![dict exists $sinks $name]} {
    error "clock $name reaches no register"
  }
  puts "CLOCK $corner $name: [dict get $sinks $name] sinks"
}
