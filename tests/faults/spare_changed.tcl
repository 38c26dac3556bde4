# Changes one spare cell in a copy of the placed database: removed, moved
# 50 um, or its output connected to a design net.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set spare [$block findInst spare_00_nand_0]
if {$spare == "NULL"} {
  error "no spare_00_nand_0 in $::env(FAULT_INPUT)"
}
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] != "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
switch $::env(FAULT_KIND) {
  removed {
    odb::dbInst_destroy $spare
  }
  moved {
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + 50 * [$block getDefUnits]}] $y
  }
  connected {
    set register [$block findInst [lindex [lsort [lmap inst [$block getInsts] {
      expr {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
    }]] 0]]
    [$spare findITerm Y] connect [[$register findITerm D] getNet]
  }
  default {
    error "unknown fault $::env(FAULT_KIND)"
  }
}
if {$::env(FAULT_KIND) != "removed"} {
  $spare setDoNotTouch 1
}
puts "FAULT spare_00_nand_0 $::env(FAULT_KIND)"
write_db $::env(FAULT_OUTPUT)
