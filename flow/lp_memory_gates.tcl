set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK GATES
# A memory's clock gate is the clock gate whose output drives a clock pin of the memory. Its enable
# register drives the gate's enable, through the inverter at its QN, and lives in the same wrapper.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc enable_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set gates {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} continue
    set gate [net_driver [$iterm getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "memory gates: [plain_name $memory]/$pin is not driven by a clock gate"
    }
    set register [enable_register [[$gate findITerm ENA] getNet]]
    if {$register eq ""} {
      error "memory gates: the enable of [plain_name $gate] does not come from a register"
    }
    set wrapper [join [lrange [split [plain_name $gate] .] 0 end-2] .]
    if {[string first $wrapper. [plain_name $register]] != 0} {
      error "memory gates: the enable register [plain_name $register] of [plain_name $gate] lies outside $wrapper"
    }
    lappend gates [list $memory $pin $gate $register]
  }
}
if {![llength $gates]} {
  error "memory gates: no memory clock pin hangs on a clock gate"
}

# ROWS AND FIXED CELLS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  foreach other $boxes {
    if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2]
        && [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

# The free site nearest a point, within a window, for a cell of the given width. The flow sources
# this file inside a procedure, so everything comes as an argument.
proc nearest_site {x y width window rows taken} {
  lassign $window window_x0 window_y0 window_x1 window_y1
  set best ""
  set best_distance 0
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 orient spacing
    if {$row_y0 < $window_y0 || $row_y1 > $window_y1} continue
    set low [expr {max($row_x0, $window_x0)}]
    set low [expr {$row_x0 + (($low - $row_x0 + $spacing - 1) / $spacing) * $spacing}]
    set high [expr {min($row_x1, $window_x1) - $width}]
    for {set site_x $low} {$site_x <= $high} {incr site_x $spacing} {
      set box [list $site_x $row_y0 [expr {$site_x + $width}] $row_y1]
      if {[overlaps $box $taken]} continue
      set distance [expr {abs($site_x + $width / 2 - $x) + abs(($row_y0 + $row_y1) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $site_x $row_y0 $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc micron {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PLACEMENT
# Each gate takes the free site nearest its memory's clock pin within the memory's side of the pin
# channel (halo and hold-buffer room, 4 um), so the gated clock is one short net. Its enable
# register takes the free site nearest the gate in the same strip. Both are fixed before global
# placement, so the tree taps the gate where it stands.
set strip [expr {round($::env(RIM_MEMORY_GATE_STRIP) * $dbu)}]
set rise [expr {round(3.0 * $dbu)}]
foreach entry $gates {
  lassign $entry memory pin gate register
  set memory_box [$memory getBBox]
  set pin_box [[$memory findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set window [list [expr {[$memory_box xMin] - $strip}] [expr {$pin_y - $rise}] [$memory_box xMin] [expr {$pin_y + $rise}]]
  } else {
    set window [list [$memory_box xMax] [expr {$pin_y - $rise}] [expr {[$memory_box xMax] + $strip}] [expr {$pin_y + $rise}]]
  }

  foreach {inst target_x target_y} [list $gate $pin_x $pin_y $register {} {}] {
    if {$target_x eq ""} {
      lassign [$gate getLocation] target_x target_y
    }
    set width [[$inst getMaster] getWidth]
    set site [nearest_site $target_x $target_y $width $window $rows $taken]
    if {$site eq ""} {
      error "memory gates: no free site for [plain_name $inst] beside [plain_name $memory]/$pin"
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  lassign [$gate getLocation] gate_x gate_y
  lassign [$register getLocation] register_x register_y
  puts [format "memory gates: %s at (%s, %s), %s um from %s/%s; enable register %s at (%s, %s)" \
    [plain_name $gate] [micron $gate_x] [micron $gate_y] \
    [micron [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]] [plain_name $memory] $pin \
    [plain_name $register] [micron $register_x] [micron $register_y]]
}
puts "memory gates: [llength $gates] gates and their enable registers fixed"
