source [file dirname [info script]]/views_ports.tcl
source $::env(RIM_PLAN)
read_lef $::env(RIM_TECH_LEF)
read_lef $::env(RIM_LEF)

set faults {}
set master [[ord::get_db] findMaster rim]
if {$master eq "NULL"} {
  puts "lef check: FAIL, no macro rim in $::env(RIM_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# OUTLINE
# The size must be the floorplan's die.
lassign $plan_die die_x0 die_y0 die_x1 die_y1
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {![$master isBlock]} {
  lappend faults "rim is not CLASS BLOCK"
}
if {[$master getWidth] != round(($die_x1 - $die_x0) * $dbu) || [$master getHeight] != round(($die_y1 - $die_y0) * $dbu)} {
  lappend faults "size $width x $height um, the die is [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}

# SIGNAL PINS
# Every bit of the RTL's ports is a pin of the same direction with a shape on a routing layer.
set bits [port_bits [read_ports $::env(RIM_PORTS)]]
set expected {}
set layers {}
foreach entry $bits {
  lassign $entry name direction
  dict set expected $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $name"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    lappend faults "pin $name is [$mterm getIoType], the RTL has $direction"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        incr shapes
        dict incr layers [$layer getName]
      }
    }
  }
  if {!$shapes} {
    lappend faults "pin $name has no shape on a routing layer"
  }
}

# SUPPLY PINS
# VDD and VSS, on M9 only.
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    lappend faults "pin $name is [$mterm getSigType], not $use"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {!$shapes} {
    lappend faults "supply pin $name has no shape"
  }
  dict set expected $name 1
}

foreach mterm [$master getMTerms] {
  if {![dict exists $expected [$mterm getName]]} {
    lappend faults "pin [$mterm getName] is no port of the RTL"
  }
}

# OBSTRUCTIONS
# M1-M7 are blocked out to the die's edges.
set extent {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $extent $layer]} {
    lassign [dict get $extent $layer] x0 y0 x1 y1
    set rect [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
      [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
  }
  dict set extent $layer $rect
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $extent $layer]} {
    lappend faults "no obstruction on $layer"
  } elseif {[dict get $extent $layer] ne [list 0 0 [$master getWidth] [$master getHeight]]} {
    lappend faults "obstruction on $layer spans [dict get $extent $layer], not the die"
  }
}

# RESULT
set pin_layers [join [lmap {layer count} $layers { string cat "$count on $layer" }] ", "]
puts "lef check: size $width x $height um, [llength $bits] signal pins ($pin_layers), obstructions on [lsort [dict keys $extent]]"
foreach fault $faults {
  puts "lef check: $fault"
}
if {[llength $faults]} {
  puts "lef check: FAIL, [llength $faults] faults"
  exit 1
}
puts "lef check: PASS"
