set stage_input $::env(PNR_DIR)/3_place.odb
if {[info exists ::env(STAGE_INPUT)]} {
  set stage_input $::env(STAGE_INPUT)
}
source [file join [file dirname [info script]] setup.tcl]

set report_dir $pnr_dir/reports
file mkdir $report_dir
set report [open $report_dir/3_place_checks.rpt w]
set failures 0

proc result {name fault_list} {
  upvar report report failures failures
  if {[llength $fault_list] == 0} {
    puts $report "PASS $name"
    return
  }
  incr failures
  puts $report "FAIL $name: [llength $fault_list]"
  foreach fault [lrange $fault_list 0 49] {
    puts $report "  $fault"
  }
}

# CONSTRAINTS
# Every SDC line must find its objects. The constraints were read again
# above, on the placed netlist, and any warning of that read counts.
set faults {}
foreach line [split $sdc_log \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend faults $line
  }
}
result constraints_match $faults

# An endpoint that check_setup finds untimed passes only if it is the source
# of a clock (a forwarded clock port) or a bound such as set_max_delay still
# times a path to it.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set faults {}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $setup_log \n] {
  set name [string trim $line]
  if {$name == "" || [string match Warning:* $name] || [lsearch -exact $clock_sources $name] >= 0} {
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint == ""} {
    set endpoint [get_pins -quiet $name]
  }
  set path ""
  if {$endpoint != ""} {
    tee -quiet -variable path [list report_checks -to $endpoint -format end]
  }
  if {![regexp {\((MET|VIOLATED)\)} $path]} {
    lappend faults $name
  }
}
result constrained_endpoints $faults

# MACROS
# Fixed, upright or mirrored about x, inside the core on the manufacturing
# grid, clear of each other and of the keep-out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set keepout [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [expr {[$core yMax] - round($keepout_size * $dbu)}] \
  [$core xMax] [$core yMax]]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status != "FIRM" && $status != "LOCKED" && $status != "COVER"} {
    lappend faults "$name is $status"
  }
  if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  lassign $keepout kx0 ky0 kx1 ky1
  if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
    lappend faults "$name enters the keep-out"
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {[$box xMax] > $ox0 && [$box xMin] < $ox1 && [$box yMax] > $oy0 && [$box yMin] < $oy1} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 20} {
  lappend faults "found [expr {[llength $boxes] / 2}] macros, not 10"
}
result legal_macros $faults

# SUPPLIES
# Every supply pin is on a net, and the core grid holds together.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}
result connected_supplies $faults

close $report
set report [open $report_dir/3_place_checks.rpt]
puts [read $report]
close $report
if {$failures} {
  exit 1
}
