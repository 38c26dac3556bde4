proc fail {message {faults {}}} {
  puts "FAIL lef: $message"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}

# ROUTED LAYOUT
set def [open $::env(HANDOFF_DEF)]
set def_units 0
set die {}
set supplies {}
set inside_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp {^PINS } $line]} {
    set inside_pins 1
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {$inside_pins && [regexp {^\s*- (\S+) .*\+ USE (POWER|GROUND)} $line -> name use]} {
    dict set supplies $name $use
  }
}
close $def
if {$def_units == 0 || [llength $die] != 4 || [dict size $supplies] == 0} {
  fail "$::env(HANDOFF_DEF) gives no units, die area or supply pins"
}
set die_width [expr {double([lindex $die 2] - [lindex $die 0]) / $def_units}]
set die_height [expr {double([lindex $die 3] - [lindex $die 1]) / $def_units}]

# The port declarations stand ahead of the first wire.
set netlist [open $::env(HANDOFF_NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb == ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
close $netlist
if {[dict size $ports] == 0} {
  fail "no port declarations in $::env(HANDOFF_NETLIST)"
}

# ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF_FILE)
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $::env(HANDOFF_TOP)]
  if {$found != "NULL"} {
    set master $found
  }
}
if {$master == ""} {
  fail "no macro $::env(HANDOFF_TOP) in $::env(HANDOFF_LEF_FILE)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "size $width x $height um, the die is $die_width x $die_height um"
}

set faults {}
set pins {}
foreach term [$master getMTerms] {
  set shapes 0
  foreach pin [$term getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  if {$shapes == 0} {
    lappend faults "pin [$term getName] has no shape"
  }
  dict set pins [$term getName] [list [string tolower [$term getIoType]] [$term getSigType]]
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name is no pin"
  } elseif {[dict get $pins $name] != [list $direction SIGNAL]} {
    lappend faults "pin $name is [dict get $pins $name], the port is a signal $direction"
  }
}
dict for {name use} $supplies {
  if {![dict exists $pins $name]} {
    lappend faults "supply $name is no pin"
  } elseif {[lindex [dict get $pins $name] 1] != $use} {
    lappend faults "supply pin $name is [lindex [dict get $pins $name] 1], not $use"
  }
}
set expected [expr {[dict size $ports] + [dict size $supplies]}]
if {[dict size $pins] != $expected} {
  lappend faults "[dict size $pins] pins, $expected expected"
}

set obstructions 0
foreach box [$master getObstructions] {
  incr obstructions
}
if {$obstructions == 0} {
  lappend faults "no obstructions"
}

if {[llength $faults] > 0} {
  fail "$::env(HANDOFF_LEF_FILE) does not match the routed layout" $faults
}
puts "PASS lef: macro $::env(HANDOFF_TOP) of $width x $height um, [dict size $pins] pins\
  ([dict size $ports] signal, [dict size $supplies] supply), $obstructions obstructions"

# PINS REACHABLE FROM ABOVE
# A pin is reachable only when no obstruction on its own layer or on any
# layer above it overlaps one of its shapes. Touching edges do not overlap.
set blockages {}
foreach box [$master getObstructions] {
  lappend blockages [list [[$box getTechLayer] getNumber] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered {}
set shapes 0
foreach term [$master getMTerms] {
  set name [$term getName]
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      incr shapes
      set layer [$shape getTechLayer]
      if {$layer == "NULL"} {
        dict lappend covered $name "pin $name has a shape with no layer"
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      foreach blockage $blockages {
        lassign $blockage number blockage_layer bx0 by0 bx1 by1
        if {$number < [$layer getNumber] || $bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
          continue
        }
        dict lappend covered $name [format "pin %s on %s (%.3f %.3f %.3f %.3f) is covered by an obstruction on %s\
          (%.3f %.3f %.3f %.3f)" $name [$layer getName] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}] \
          $blockage_layer {*}[lmap value [list $bx0 $by0 $bx1 $by1] {expr {double($value) / $units}}]]
      }
    }
  }
}
if {[dict size $covered] > 0} {
  fail "[dict size $covered] of [dict size $pins] bond pad pins are covered from above in $::env(HANDOFF_LEF_FILE)" \
    [concat {*}[dict values $covered]]
}
puts "PASS lef: [dict size $pins] of [dict size $pins] bond pad pins reachable from above, no obstruction over their\
  $shapes shapes on their own layer or above"
