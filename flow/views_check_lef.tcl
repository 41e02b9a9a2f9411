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

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc overlap {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  expr {max(0.0, min($x1, $bx1) - max($x0, $bx0)) * max(0.0, min($y1, $by1) - max($y0, $by0))}
}

# Area of the union of rectangles, by the grid of their edges.
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach rect $rects {
        if {[overlap $rect $cell] > 0} {
          set area [expr {$area + [overlap $cell $cell]}]
          break
        }
      }
    }
  }
  return $area
}

proc rect_keys {rects} {
  lsort [lmap rect $rects { join [lmap value $rect { format %.3f $value }] " " }]
}

proc same_rects {one other} {
  expr {[rect_keys $one] eq [rect_keys $other]}
}

# PINS OF THE LAYOUT
# The final DEF's PINS section: {name {{layer rect} ...}}, in microns.
proc def_pins {path} {
  set file [open $path]
  set units 0
  set pins {}
  set inside 0
  set name ""
  set shapes {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^PINS \d+} $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {$line eq "END PINS"} break
    if {[regexp {^- (\S+)} $line -> name]} {
      set name [string map {\\ {}} $name]
      set shapes {}
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation]} {
      if {$orientation ne "N"} {
        error "lef check: pin $name of $path has orientation $orientation, which this check does not read"
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        dict lappend pins $name [list $layer [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] { expr {double($value) / $units} }]]
      }
      set shapes {}
    }
  }
  close $file
  if {!$units || ![dict size $pins]} {
    error "lef check: no pins in $path"
  }
  return $pins
}

# M8 straps of the layout, from the DEF's special nets, in microns.
proc def_straps {path layer} {
  set file [open $path]
  set units 0
  set rects {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^SPECIALNETS } $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string match "END SPECIALNETS*" $line]} break
    if {[regexp "(?:ROUTED|NEW) $layer (\\d+) \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+) \\)\\s*$" $line -> width x0 y0 x1 y1]} {
      if {$width == 0} continue
      set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
      set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
      set half [expr {$width / 2.0}]
      if {$y0 == $y1} {
        set rect [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      } else {
        set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      }
      lappend rects [lmap value $rect { expr {double($value) / $units} }]
    }
  }
  close $file
  return $rects
}

set layout_pins [def_pins $::env(RIM_DEF)]

# OUTLINE
# The size must be the floorplan's die.
lassign $plan_die die_x0 die_y0 die_x1 die_y1
lassign $plan_keepout keep_x0 keep_y0 keep_x1 keep_y1
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set keepout_area [expr {($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0)}]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {![$master isBlock]} {
  lappend faults "rim is not CLASS BLOCK"
}
if {[$master getWidth] != round(($die_x1 - $die_x0) * $dbu) || [$master getHeight] != round(($die_y1 - $die_y0) * $dbu)} {
  lappend faults "size $width x $height um, the die is [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}

# SIGNAL PINS
# Every bit of the RTL's ports is a pin of the same direction, with the shapes that the layout
# gives it, on the layer and at the edge that the floorplan gives it.
set bits [port_bits [read_ports $::env(RIM_PORTS)]]
set planned {}
foreach entry $plan_pins {
  lassign $entry name layer x y
  dict set planned $name [list $layer $x $y]
}
set expected {}
set layers {}
set edges {}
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
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        lappend faults "pin $name has a shape that is not on a routing layer"
        continue
      }
      lappend shapes [list [$layer getName] [microns $box]]
      dict incr layers [$layer getName]
    }
  }
  if {![llength $shapes]} {
    lappend faults "pin $name has no shape on a routing layer"
    continue
  }
  if {![dict exists $layout_pins $name]} {
    lappend faults "pin $name is not in the layout"
  } elseif {[lsort [lmap shape $shapes { list [lindex $shape 0] {*}[lmap value [lindex $shape 1] { format %.3f $value }] }]] ne \
            [lsort [lmap shape [dict get $layout_pins $name] { list [lindex $shape 0] {*}[lmap value [lindex $shape 1] { format %.3f $value }] }]]} {
    lappend faults "pin $name at $shapes, the layout has [dict get $layout_pins $name]"
  }
  if {![dict exists $planned $name]} {
    lappend faults "pin $name is not in the floorplan"
    continue
  }
  lassign [dict get $planned $name] plan_layer plan_x plan_y
  set edge [expr {$plan_x == $die_x0 ? "west" : $plan_x == $die_x1 ? "east" : $plan_y == $die_y0 ? "south" : $plan_y == $die_y1 ? "north" : ""}]
  dict incr edges $edge
  foreach shape $shapes {
    lassign $shape layer rect
    lassign $rect x0 y0 x1 y1
    set on_edge [dict get [list west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}] south [expr {$y0 == $die_y0}] north [expr {$y1 == $die_y1}] {} 0] $edge]
    set along [expr {$edge in {west east} ? abs(($y0 + $y1) / 2 - $plan_y) : abs(($x0 + $x1) / 2 - $plan_x)}]
    # Half the pitch of the floorplan's pins, so that no pin can take its neighbour's place.
    if {$layer ne $plan_layer || !$on_edge || $along > 0.1} {
      lappend faults "pin $name on $layer at $rect, the floorplan puts it on $plan_layer at the $edge edge ($plan_x, $plan_y)"
    }
  }
}

# SUPPLY PINS
# VDD and VSS, on M9 only, as the layout's supply pins.
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    lappend faults "pin $name is [$mterm getSigType], not $use"
  }
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
      lappend rects [microns $box]
    }
  }
  set drawn [lmap shape [expr {[dict exists $layout_pins $name] ? [dict get $layout_pins $name] : {}}] { lindex $shape 1 }]
  if {![llength $rects]} {
    lappend faults "supply pin $name has no shape"
  } elseif {![same_rects $rects $drawn]} {
    lappend faults "supply pin $name has [llength $rects] shapes, not the layout's [llength $drawn]"
  }
  dict set expected $name 1
  dict set supply $name $rects
}

foreach mterm [$master getMTerms] {
  if {![dict exists $expected [$mterm getName]]} {
    lappend faults "pin [$mterm getName] is no port of the RTL"
  }
}

# OBSTRUCTIONS
# M1-M4 cover the die but the keep-out, M5-M7 the whole die, M8 the supply straps as drawn, and
# M9 carries the supply pins alone.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [microns $box]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $obstructions $layer]} {
    lappend faults "no obstruction on $layer"
    dict set obstructions $layer {}
  }
}
foreach {layer rect} [concat {*}[lmap {layer rects} $obstructions { concat {*}[lmap rect $rects { list $layer $rect }] }]] {
  if {[overlap $rect $plan_die] < [overlap $rect $rect]} {
    lappend faults "obstruction on $layer at $rect leaves the die"
  }
}
foreach layer {M1 M2 M3 M4} {
  set rects [dict get $obstructions $layer]
  foreach rect $rects {
    if {[overlap $rect $plan_keepout] > 0} {
      lappend faults "obstruction on $layer at $rect lies in the keep-out"
    }
  }
  set covered [union_area $rects]
  if {abs($covered - ($die_area - $keepout_area)) > 1e-3} {
    lappend faults "obstructions on $layer cover [format %.3f $covered] um2, the die less the keep-out is [format %.3f [expr {$die_area - $keepout_area}]] um2"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlap [microns $box] $plan_keepout] > 0} {
        lappend faults "pin [$mterm getName] has a shape in the keep-out"
      }
    }
  }
}
foreach layer {M5 M6 M7} {
  set covered [union_area [dict get $obstructions $layer]]
  if {abs($covered - $die_area) > 1e-3} {
    lappend faults "obstructions on $layer cover [format %.3f $covered] um2 of the die's [format %.3f $die_area] um2"
  }
}
set straps [def_straps $::env(RIM_DEF) M8]
if {![llength $straps] || ![same_rects [dict get $obstructions M8] $straps]} {
  lappend faults "[llength [dict get $obstructions M8]] obstructions on M8, not the layout's [llength $straps] straps"
}
if {[dict exists $obstructions M9]} {
  foreach rect [dict get $obstructions M9] {
    if {![llength [lmap pin_rect [concat {*}[dict values $supply]] { if {[overlap $rect $pin_rect] < [overlap $rect $rect]} continue; set pin_rect }]]} {
      lappend faults "obstruction on M9 at $rect is no supply pin"
    }
  }
}

# RESULT
set pin_layers [join [lmap {layer count} $layers { string cat "$count on $layer" }] ", "]
set pin_edges [join [lmap {edge count} $edges { string cat "$count $edge" }] ", "]
puts "lef check: size $width x $height um, [llength $bits] signal pins ($pin_layers; $pin_edges), obstructions on [lsort [dict keys $obstructions]], M1-M4 open over the [expr {$keep_x1 - $keep_x0}] x [expr {$keep_y1 - $keep_y0}] um keep-out, [llength $straps] M8 straps"
foreach fault $faults {
  puts "lef check: $fault"
}
if {[llength $faults]} {
  puts "lef check: FAIL, [llength $faults] faults"
  exit 1
}
puts "lef check: PASS"
