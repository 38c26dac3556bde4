set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# Slow corner only. Macros come last because the first Liberty sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef

# Pads stay as instantiated and are never used as buffers. Scan flops are
# kept for the scan swap after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dllrq_1}
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(LANES) {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1
# Modules are kept only for their names, so that every cell of the flat
# netlist carries its unit's path. Logic is still optimized across them.
set_keep_hierarchy -all -across
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

# REPORTS
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns >> $out/timing.rpt
report_tns >> $out/timing.rpt

# SUMMARY
# Logic counts leave out pads and macros, which the floorplan sizes apart.
set logic_cells 0
set logic_area 0.0
set registers 0
set macro_cells 0
set macro_area 0.0
set pad_cells 0
set usage [open $out/cells.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+((?:sg13g2|RM_IHPSG13)_\S+)$} $line -> count area cell]} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell]} {
    incr macro_cells $count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_IOPad* $cell]} {
    incr pad_cells $count
  } else {
    incr logic_cells $count
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
      incr registers $count
    }
  }
}
close $usage
set summary [open $out/summary.rpt w]
puts $summary "lanes $::env(LANES)"
puts $summary "logic_cells $logic_cells"
puts $summary "logic_area_um2 [format %.0f $logic_area]"
puts $summary "registers $registers"
puts $summary "macros $macro_cells"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "pads $pad_cells"
close $summary
