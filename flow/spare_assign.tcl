read_db $::env(RIM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RIM_PATCH)

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc micron {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# CLOCK ROOT
# A flop's clock net traced back through buffers and inverters to its port; a clock gate on the
# way makes it gated, and a spare must not be.
proc clock_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SPARES
# Every spare of the record, found in the database by name. A gate is free while its inputs are tied
# and its output drives nothing; a flop while its D is tied, since its output feeds the scan chain.
set excluded {}
if {[info exists ::env(RIM_EXCLUDE)]} {
  foreach name $::env(RIM_EXCLUDE) {
    dict set excluded $name 1
  }
}
set free {}
set groups {}
set free_count 0
set record [open $::env(RIM_RECORD)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] name master group x y orient clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare assignment: $name of the record is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spare assignment: $name is [[$inst getMaster] getName] in the database, $master in the record"
  }
  lassign [centre $inst] cx cy
  dict lappend groups $group [list $cx $cy]
  regsub {x[0-9]+(p[0-9]+)?_ASAP7_75t_(L|SL|R)$} $master {} type
  if {$type in {TIEHI TIELO}} continue
  set is_free 1
  if {[[$inst getMaster] isSequential]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $clock} {
      error "spare assignment: $name is clocked from '$root' in the database, from $clock in the record"
    }
    set is_free [tied [$inst findITerm D]]
    set type $type/$clock
  } else {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set is_free 0
        }
      } elseif {![tied $iterm]} {
        set is_free 0
      }
    }
  }
  if {$is_free && ![dict exists $excluded $name]} {
    dict lappend free $type [list $name $cx $cy $group]
    incr free_count
  }
}
close $record

# REACH
# On a square grid every point lies within one pitch of a group's centre (Manhattan), and a group
# holds at most two spares of a type, so a cone that needs a third one reaches the next ring of
# groups, one pitch further out. The pitch is the median distance to the nearest group.
set centres {}
dict for {group places} $groups {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set nearest {}
foreach first $centres {
  set best ""
  foreach second $centres {
    if {$first eq $second} continue
    set distance [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  lappend nearest $best
}
set nearest [lsort -integer $nearest]
set pitch [lindex $nearest [expr {[llength $nearest] / 2}]]
set reach [expr {2 * $pitch}]
puts "spare assignment: [dict size $groups] groups, pitch [micron $pitch] um, reach [micron $reach] um, $free_count free spares"

# PATCH CELLS
# Each cell's neighbours are the base pins that it reads or drives and the patch cells that it
# shares a net with.
set types {}
set neighbours {}
foreach cell $eco_cells {
  lassign $cell name type clock connections
  dict set types $name [expr {$clock eq "" ? $type : "$type/$clock"}]
  dict set neighbours $name {}
}

proc add_neighbour {name reference} {
  global neighbours block types
  set source [lindex [split $reference /] 0]
  if {$reference in {low high}} return
  if {[dict exists $types $source]} {
    dict lappend neighbours $name [list cell $source]
    dict lappend neighbours $source [list cell $name]
    return
  }
  set inst [$block findInst [odb_name $source]]
  if {$inst eq "NULL"} {
    error "spare assignment: no instance $source in the database"
  }
  dict lappend neighbours $name [list pin {*}[centre $inst]]
}

foreach cell $eco_cells {
  lassign $cell name type clock connections
  foreach {pin reference} $connections {
    add_neighbour $name $reference
  }
}
foreach move $eco_moves {
  lassign $move target reference
  set driver [lindex [split $reference /] 0]
  add_neighbour $driver $target
}

# CONE PLACES
# Where each cell would sit among its neighbours: base pins and assigned spares hold still, the
# others move to the mean of theirs.
set places {}
set assigned {}

proc relax {} {
  global neighbours places assigned
  for {set round 0} {$round < 50} {incr round} {
    dict for {name list} $neighbours {
      if {[dict exists $assigned $name]} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach neighbour $list {
        if {[lindex $neighbour 0] eq "pin"} {
          lassign $neighbour kind x y
        } elseif {[dict exists $places [lindex $neighbour 1]]} {
          lassign [dict get $places [lindex $neighbour 1]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

# ASSIGNMENT
# Flops first, since they are fewest, then the gates in the patch's order; each takes the nearest
# free spare of its type, a flop's type naming its clock.
set order {}
foreach cell $eco_cells {
  if {[string first / [dict get $types [lindex $cell 0]]] >= 0} {
    lappend order [lindex $cell 0]
  }
}
foreach cell $eco_cells {
  if {[string first / [dict get $types [lindex $cell 0]]] < 0} {
    lappend order [lindex $cell 0]
  }
}

set out [open $::env(RIM_OUT) w]
puts $out "cell\ttype\tspare\tgroup\tcone_x_um\tcone_y_um\tspare_x_um\tspare_y_um\tdistance_um"
set total 0
foreach name $order {
  relax
  if {![dict exists $places $name]} {
    error "spare assignment: $name shares no net with the base layout"
  }
  lassign [dict get $places $name] x y
  set type [dict get $types $name]
  set best ""
  set candidates [expr {[dict exists $free $type] ? [dict get $free $type] : {}}]
  foreach candidate $candidates {
    lassign $candidate spare sx sy group
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare $sx $sy $group]
    }
  }
  if {$best eq ""} {
    error "spare assignment: no free spare of type $type is left for $name"
  }
  lassign $best distance spare sx sy group
  if {$distance > $reach} {
    error "spare assignment: the nearest free $type spare for $name is $spare, [micron $distance] um from its cone, beyond the reach of [micron $reach] um"
  }
  set index [lsearch -index 0 -exact $candidates $spare]
  dict set free $type [lreplace $candidates $index $index]
  dict set assigned $name $spare
  dict set places $name [list $sx $sy]
  set total [expr {$total + $distance}]
  puts [format "spare assignment: %s (%s) takes %s in group %s, %s um from its cone" $name $type $spare $group [micron $distance]]
  puts $out [join [list $name $type $spare $group [micron $x] [micron $y] [micron $sx] [micron $sy] [micron $distance]] \t]
}
close $out
puts "spare assignment: [llength $order] cells on spares, [micron $total] um from their cones in all"
