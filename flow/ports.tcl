# FORWARDED PORTS
# Each port is traced from its pad through buffers and the test
# multiplexer's function input to its launching register.
proc port_cells {pad_inst} {
  set cells {}
  set iterm [$pad_inst findITerm c2p]
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      error "no driver behind [$pad_inst getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      lappend cells $inst
      set iterm [$inst findITerm A0]
    } else {
      lappend cells $inst
      return $cells
    }
  }
  error "no register found behind [$pad_inst getName]"
}
