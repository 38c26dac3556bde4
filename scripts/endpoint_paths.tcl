# ENDPOINT PATHS
# The worst setup and hold path into a set of register pins in one mode at
# one corner, with the routed parasitics, one corner a session. Writes a row
# of the corner, the check, the slack, the start and the end of each.
foreach {kind path} [list netlist $::env(PATHS_NETLIST) SDC $::env(PATHS_SDC) parasitics $::env(PATHS_SPEF)] {
  if {![file isfile $path]} {
    error "no $kind file at $path"
  }
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set pins [get_pins $::env(PATHS_TO)]
if {[llength $pins] == 0} {
  error "no pin matches $::env(PATHS_TO)"
}
set out [open $::env(PATHS_OUT) w]
foreach {check delay} {setup max hold min} {
  sta::with_output_to_variable report [list report_checks -to $pins -path_delay $delay -digits 3]
  set start ""
  set end ""
  set slack ""
  foreach line [split $report \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
  }
  if {$start == "" || $end == "" || $slack == ""} {
    error "no $check path into $::env(PATHS_TO) at $::env(PATHS_CORNER)"
  }
  puts $out [join [list $::env(PATHS_CORNER) $check $slack [string map {\\ ""} $start] [string map {\\ ""} $end]] \t]
  puts "PATHS $::env(PATHS_CORNER) $check $slack from $start to $end"
}
close $out
