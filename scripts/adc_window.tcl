# INPUTS
set corner $::env(WINDOW_CORNER)
foreach {kind path} [list netlist $::env(WINDOW_NETLIST) SDC $::env(WINDOW_SDC) parasitics $::env(WINDOW_SPEF)] {
  if {![file isfile $path] || ![file readable $path]} {
    error "no $kind file at $path"
  }
}
foreach lib $::env(WINDOW_LIBS) {
  if {![file isfile $lib]} {
    error "no library at $lib"
  }
  read_liberty $lib
}
read_verilog $::env(WINDOW_NETLIST)
link_design $::env(WINDOW_TOP)
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

# Names in reports carry no escapes, while the network's may.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc number {text line} {
  if {![string is double -strict $text]} {
    error "unread report line: $line"
  }
  return $text
}

# REPORT READER
# Runs report_checks and returns each path as a dict: its points (delay,
# time, pin, cell) from the data arrival section, the launch and capture
# clock lines, the input external delay and the slack. Every line of the
# report must be one that is known here.
proc timed_paths {args} {
  sta::with_output_to_variable report [list report_checks {*}$args -format full -fields {input_pin} -digits 4]
  set paths {}
  set path {}
  set section none
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line == ""} {
      continue
    }
    if {$line == "No paths found."} {
      continue
    }
    if {[regexp {^Startpoint: \S+} $line]} {
      if {$path != {}} {
        lappend paths $path
      }
      set path [dict create points {} clocks {} slack "" external ""]
      set section header
      continue
    }
    if {$path == {}} {
      error "unread report line: $line"
    }
    if {$section == "header"} {
      if {[regexp {^Endpoint: (\S+)} $line] || [regexp {^\(.*\)$} $line] ||
          [regexp {^Path (Group|Type): .+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]} {
        continue
      }
      if {[regexp {^-+$} $line]} {
        set section arrival
        continue
      }
      error "unread report line: $line"
    }
    if {[regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
      dict lappend path clocks [list [string trimright $clock '] $edge [number $time $line]]
    } elseif {[regexp {^(\S+)\s+(\S+)\s+([\^v])\s+input external delay$} $line -> delay time]} {
      dict set path external [list [number $delay $line] [number $time $line]]
    } elseif {[regexp {^(\S+)\s+(\S+)\s+[\^v]\s+(\S+) \((\S+)\)$} $line -> delay time pin cell]} {
      if {$section == "arrival"} {
        dict lappend path points [list [number $delay $line] [number $time $line] $pin $cell]
      }
    } elseif {[regexp {^(\S+)\s+[\^v]\s+(\S+) \((\S+)\)$} $line -> time]} {
      number $time $line
    } elseif {[regexp {^(\S+)\s+data arrival time$} $line -> time]} {
      number $time $line
      set section required
    } elseif {[regexp {^(\S+)\s+data required time$} $line -> time]} {
      number $time $line
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(clock network delay \((propagated|ideal)\)|clock source latency|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|max_delay|min_delay)$} \
                $line -> delay time]} {
      number $delay $line
      number $time $line
    } elseif {[regexp {^(\S+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack [number $slack $line]
    } elseif {$line != "(Path is unconstrained)"} {
      error "unread report line: $line"
    }
  }
  if {$path != {}} {
    lappend paths $path
  }
  return $paths
}

# CAPTURE WINDOW
# The worst setup and hold path from each data port to each edge of its ADC
# clock. The report's own times give the window at the pins:
#   setup_ns = capture edge - (launch edge + input delay -max) - setup slack
#   hold_ns = (launch edge + input delay -min) - capture edge - hold slack
proc edge_time {clock edge} {
  set waveform [$clock waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge == "rise" ? 0 : 1}]]]
}

proc worst_path {port clock edge delay_type} {
  set name [get_full_name $port]
  set paths [timed_paths -from $port -${edge}_to $clock -path_delay $delay_type]
  set check [expr {$delay_type == "max" ? "setup" : "hold"}]
  if {[llength $paths] == 0} {
    error "no timed $check path from $name to the $edge edge of [get_name $clock]"
  }
  if {[llength $paths] > 1} {
    error "[llength $paths] $check paths reported from $name to the $edge edge of [get_name $clock], not one"
  }
  set path [lindex $paths 0]
  if {[dict get $path slack] == "" || [dict get $path external] == "" || [llength [dict get $path clocks]] != 2 ||
      [llength [dict get $path points]] < 2} {
    error "the $check path from $name to the $edge edge of [get_name $clock] is reported without its clocks, input delay or slack"
  }
  lassign [lindex [dict get $path clocks] 0] launch_clock launch_edge launch_time
  lassign [lindex [dict get $path clocks] 1] capture_clock capture_edge capture_time
  set period [sta::time_sta_ui [$clock period]]
  set offset [expr {fmod($capture_time - [edge_time $clock $edge], $period)}]
  if {$capture_clock != [get_name $clock] || (abs($offset) > 1e-4 && abs($offset - $period) > 1e-4)} {
    error "the $check path from $name is captured at $capture_time by $capture_clock, not on the $edge edge of [get_name $clock]"
  }
  # The derivation in the table's note holds for data launched on each edge
  # and captured on the next one.
  set lead [expr {$check == "setup" ? $period / 2 : 0.0}]
  if {$launch_clock != [get_name $clock] || abs($capture_time - $launch_time - $lead) > 1e-4} {
    error "the $check path from $name is launched at $launch_time by $launch_clock and captured at $capture_time,\
      not $lead ns earlier by [get_name $clock]"
  }
  lassign [dict get $path external] input_delay pin_time
  set endpoint [lindex [lindex [dict get $path points] end] 2]
  return [list [dict get $path slack] $input_delay $pin_time $capture_time $endpoint]
}

set buses {}
foreach pair $::env(WINDOW_BUSES) {
  lassign [split $pair =] pattern clock_name
  set clock [lindex [get_clocks $clock_name] 0]
  set ports [lsort -dictionary -index 0 [lmap port [get_ports $pattern] {list [get_full_name $port] $port}]]
  if {$clock == "" || [llength $ports] == 0} {
    error "no clock $clock_name or no ports $pattern"
  }
  lappend buses $clock [lmap pair $ports {lindex $pair 1}]
}

set table [open $::env(WINDOW_TABLE) w]
puts $table "# inputs at the $corner corner: netlist $::env(WINDOW_NETLIST), SDC $::env(WINDOW_SDC) with propagated\
  clocks, parasitics $::env(WINDOW_SPEF)"
puts $table "# setup_ns = capture edge - (launch edge + input_max_ns) - setup_slack_ns, the launch edge being the other\
  edge half a period earlier; hold_ns = (launch edge + input_min_ns) - capture edge - hold_slack_ns, the launch edge being\
  the capturing edge itself; window_ns = setup_ns + hold_ns. Both are taken at the data and clock pins as the SDC models\
  the board, so the driving cell's delay at each pin counts as the chip's."
puts $table [join {corner port edge setup_slack_ns hold_slack_ns input_max_ns input_min_ns setup_ns hold_ns window_ns \
  setup_endpoint hold_endpoint} \t]
set capture_ends {}
set widest {}
foreach {clock ports} $buses {
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      lassign [worst_path $port $clock $edge max] setup_slack input_max setup_pin_time setup_capture setup_end
      lassign [worst_path $port $clock $edge min] hold_slack input_min hold_pin_time hold_capture hold_end
      set setup [expr {$setup_capture - $setup_pin_time - $setup_slack}]
      set hold [expr {$hold_pin_time - $hold_capture - $hold_slack}]
      set window [expr {$setup + $hold}]
      puts $table [join [list $corner $name $edge [format %.3f $setup_slack] [format %.3f $hold_slack] \
        [format %.3f $input_max] [format %.3f $input_min] [format %.3f $setup] [format %.3f $hold] [format %.3f $window] \
        $setup_end $hold_end] \t]
      dict set capture_ends $name $setup_end 1
      dict set capture_ends $name $hold_end 1
      if {$widest == {} || $window > [lindex $widest 0]} {
        set widest [list $window $name $edge]
      }
    }
  }
}
close $table

# PAD PATHS
# From each data pad's core pin the netlist is walked through buffers,
# inverters and delay cells to the first register inputs. Every repeater on
# the way is then found, in order, on the timed path to that input.
set register_inputs {}
foreach pin [all_registers -data_pins] {
  dict set register_inputs [plain [get_full_name $pin]] 1
}

proc single_output {instance} {
  set outputs {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] == "output"} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] != 1} {
    error "[get_full_name $instance] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc input_role {pin} {
  set test_cell [[[$pin instance] liberty_cell] test_cell]
  if {$test_cell != "NULL"} {
    set port [$test_cell find_liberty_port [get_property $pin lib_pin_name]]
    if {$port != "NULL" && [$port scan_signal_type] == "input"} {
      return scan
    }
  }
  return capture
}

# Returns {input_pin chain} for each register input below the driver, the
# chain being the repeaters on the way as {input output instance master}.
proc walk {driver chain} {
  set net [$driver net]
  if {$net == "NULL"} {
    error "[get_full_name $driver] drives no net"
  }
  set ends {}
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load direction] != "input"} {
      continue
    }
    set instance [$load instance]
    set cell [$instance liberty_cell]
    if {$cell == "NULL"} {
      error "[get_full_name $load] belongs to a cell without a timing view"
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
      if {[llength $chain] > 100} {
        error "more than 100 repeaters after [get_full_name $driver]"
      }
      set output [single_output $instance]
      set step [list [get_full_name $load] [get_full_name $output] [get_full_name $instance] [get_name $cell]]
      set ends [concat $ends [walk $output [concat $chain [list $step]]]]
    } elseif {[dict exists $::register_inputs [plain [get_full_name $load]]]} {
      lappend ends [list $load $chain]
    } elseif {[catch {single_output $instance}] && [llength [get_pins -of_objects $instance]] == 1} {
      # Antenna diodes load the net and drive nothing.
      continue
    } else {
      error "[get_full_name $driver] reaches [get_full_name $load] ([get_name $cell]), neither a repeater nor a register input"
    }
  }
  return $ends
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line != "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    dict set unannotated [plain $line] 1
  }
}

# Sums the repeaters' delays on the timed path from the port to the input.
# Returns {cell_delay path_delay}, the path delay being that from the pad's
# core pin to the register input, wires included.
proc chain_delay {port core_pin end chain delay_type} {
  set paths [timed_paths -from $port -to $end -path_delay $delay_type -unconstrained]
  if {[llength $paths] == 0} {
    error "no $delay_type path from [get_full_name $port] to [get_full_name $end]"
  }
  set expected [list [plain [get_full_name $core_pin]]]
  foreach step $chain {
    lappend expected [plain [lindex $step 0]] [plain [lindex $step 1]]
  }
  lappend expected [plain [get_full_name $end]]
  set outputs {}
  foreach step $chain {
    dict set outputs [plain [lindex $step 1]] 1
  }
  set cell_delay ""
  set path_delay ""
  foreach path $paths {
    set pins {}
    foreach point [dict get $path points] {
      lappend pins [lindex $point 2]
    }
    set first [lsearch -exact $pins [lindex $expected 0]]
    if {$first < 0 || [lrange $pins $first end] != $expected} {
      error "the $delay_type path from [get_full_name $port] to [get_full_name $end] does not follow the walked repeaters"
    }
    set sum 0.0
    foreach point [lrange [dict get $path points] $first end] {
      if {[dict exists $outputs [lindex $point 2]]} {
        set sum [expr {$sum + [lindex $point 0]}]
      }
    }
    set points [dict get $path points]
    set span [expr {[lindex [lindex $points end] 1] - [lindex [lindex $points $first] 1]}]
    if {$cell_delay == "" || ($delay_type == "max" ? $sum > $cell_delay : $sum < $cell_delay)} {
      set cell_delay $sum
      set path_delay $span
    }
  }
  return [list $cell_delay $path_delay]
}

set scan_in_pads $::env(WINDOW_SCAN_IN_PADS)
set table [open $::env(WINDOW_PAD_PATHS) w]
puts $table "# Repeaters (buffers, inverters and delay cells) from the pad's core pin to each register input it reaches.\
  cell_*_ns sums their cell delays, path_late_ns runs from the core pin to the register input with the wires, early and\
  late as timed with the SDC's derates."
puts $table [join {corner port pad endpoint role cells cell_early_ns cell_late_ns path_late_ns repeaters} \t]
set largest {}
foreach {clock ports} $buses {
  foreach port $ports {
    set name [get_full_name $port]
    set pad_pins [get_pins -of_objects [get_nets $name]]
    if {[llength $pad_pins] != 1} {
      error "port $name reaches [llength $pad_pins] pins, not its pad alone"
    }
    set pad [[lindex $pad_pins 0] instance]
    set pad_name [get_full_name $pad]
    set core_pin [single_output $pad]
    set ends {}
    foreach end [walk $core_pin {}] {
      lassign $end pin chain
      lappend ends [list [input_role $pin] [plain [get_full_name $pin]] $pin $chain]
    }
    set roles {}
    set walked {}
    foreach end [lsort -index 0 [lsort -dictionary -index 1 $ends]] {
      lassign $end role end_name pin chain
      dict incr roles $role
      foreach driver [concat [list [get_full_name $core_pin]] [lmap step $chain {lindex $step 1}]] {
        if {[dict exists $unannotated [plain $driver]]} {
          error "the net driven by $driver has no parasitics"
        }
      }
      set cell_early [lindex [chain_delay $port $core_pin $pin $chain min] 0]
      lassign [chain_delay $port $core_pin $pin $chain max] cell_late path_late
      set repeaters [join [lmap step $chain {format "%s(%s)" [plain [lindex $step 2]] [lindex $step 3]}] " "]
      puts $table [join [list $corner $name $pad_name $end_name $role [llength $chain] [format %.3f $cell_early] \
        [format %.3f $cell_late] [format %.3f $path_late] $repeaters] \t]
      dict set walked $end_name 1
      if {$largest == {} || $cell_late > [lindex $largest 0]} {
        set largest [list $cell_late $name $end_name [llength $chain]]
      }
    }
    if {![dict exists $roles capture]} {
      error "$name reaches no capture register through repeaters"
    }
    set scans [expr {[dict exists $roles scan] ? [dict get $roles scan] : 0}]
    set expected_scans [expr {[lsearch -exact $scan_in_pads $pad_name] >= 0 ? 1 : 0}]
    if {$scans != $expected_scans} {
      error "$name ($pad_name) reaches $scans scan inputs, the scan-in pads of the settings give $expected_scans"
    }
    foreach end [dict keys [dict get $capture_ends $name]] {
      if {![dict exists $walked $end]} {
        error "$name is timed to $end, which the walk from $pad_name does not reach"
      }
    }
  }
}
close $table

lassign $widest window window_port window_edge
lassign $largest delay delay_port delay_end delay_cells
puts [format "ADC WINDOW %s: widest window %.3f ns at %s %s; largest pad path delay %.3f ns at %s to %s (%d cells)" \
  $corner $window $window_port $window_edge $delay $delay_port $delay_end $delay_cells]
