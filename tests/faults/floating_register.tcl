# Leaves one register's data pin undriven in a copy of the placed database,
# so that its endpoint is unconstrained. The register is the first
# non-spare flip-flop by name.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers [$inst getName]
  }
}
if {[llength $registers] == 0} {
  error "no register in $::env(FAULT_INPUT)"
}
set register [$block findInst [lindex [lsort $registers] 0]]
set data [$register findITerm D]
$data disconnect
puts "FAULT [$register getName]/D left undriven"
write_db $::env(FAULT_OUTPUT)
