# SCAN SWAP
# Every flip-flop becomes its scan twin under its own name, with the test
# enable on scan_en. The scan data inputs stay open until the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
if {$scan_enable == "NULL"} {
  error "$scan_enable_pad drives no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "SCAN swapped [llength $flops] flip-flops"

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low.
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  set net [$enable_pin getNet]
  if {$net == $scan_enable} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_tielo"} {
      set tie [$iterm getInst]
    }
  }
  if {$tie == ""} {
    error "[$inst getName] has its test enable on [$net getName], which is neither scan_en nor a tie"
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr retied
}
puts "SCAN clock gates moved onto scan_en: $retied"
