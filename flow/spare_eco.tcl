read_db $::env(RIM_ODB)
set block [ord::get_db_block]
source $::env(RIM_PATCH)

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# START
# Every cell with its master, place and orientation, fill included, to be compared at the end.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ASSIGNMENT
set spare_of {}
set assignment [open $::env(RIM_ASSIGN)]
gets $assignment
while {[gets $assignment line] >= 0} {
  lassign [split $line \t] cell type spare
  if {[$block findInst $spare] eq "NULL"} {
    error "spare eco: no spare $spare in the database"
  }
  dict set spare_of $cell [$block findInst $spare]
}
close $assignment
foreach cell $eco_cells {
  if {![dict exists $spare_of [lindex $cell 0]]} {
    error "spare eco: [lindex $cell 0] has no spare in $::env(RIM_ASSIGN)"
  }
}
if {[dict size $spare_of] > $eco_budget} {
  error "spare eco: [dict size $spare_of] spare cells, over the budget of $eco_budget"
}

# The router follows every edit from here and updates the routes of the nets that change.
set_routing_layers -signal $::env(RIM_SIGNAL_LAYERS)
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Spares and registers may be dont_touch, which bars their pins from a new net.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare eco: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
  return $old
}

# OUTPUTS
# A gate's output gets a net of its own; a flop's output already drives its scan chain.
set output_nets {}
foreach cell $eco_cells {
  lassign $cell name type clock
  set inst [dict get $spare_of $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco2_$name]
      if {$net eq "NULL"} {
        error "spare eco: cannot create net eco2_$name"
      }
      reconnect $inst $pin $net
    }
    dict set output_nets $name/$pin $net
  }
}

proc resolve {reference inst} {
  global block output_nets
  if {$reference in {low high}} {
    set tie [$block findNet [regsub {_[a-z]+[0-9]+$} [$inst getName] {}]_$reference]
    if {$tie eq "NULL"} {
      error "spare eco: no $reference tie net for [$inst getName]"
    }
    return $tie
  }
  if {[dict exists $output_nets $reference]} {
    return [dict get $output_nets $reference]
  }
  regexp {^(.*)/([^/]+)$} $reference -> name pin
  set source [$block findInst [odb_name $name]]
  if {$source eq "NULL" || [$source findITerm $pin] eq "NULL" || [[$source findITerm $pin] getNet] eq "NULL"} {
    error "spare eco: no net at $reference"
  }
  return [[$source findITerm $pin] getNet]
}

# INPUTS
set rewired {}
foreach cell $eco_cells {
  lassign $cell name type clock connections
  set inst [dict get $spare_of $name]
  foreach {pin reference} $connections {
    set old [reconnect $inst $pin [resolve $reference $inst]]
    lappend rewired [list [$inst getName]/$pin [expr {$old eq "NULL" ? "" : [$old getName]}] $reference]
  }
}

# MOVED PINS
# Register and gate inputs of the base that move onto the patch.
foreach move $eco_moves {
  lassign $move target reference
  regexp {^(.*)/([^/]+)$} $target -> name pin
  if {[dict exists $spare_of $name]} {
    set inst [dict get $spare_of $name]
  } else {
    set inst [$block findInst [odb_name $name]]
  }
  if {$inst eq "NULL"} {
    error "spare eco: no instance for $target"
  }
  set old [reconnect $inst $pin [resolve $reference $inst]]
  lappend rewired [list [$inst getName]/$pin [expr {$old eq "NULL" ? "" : [$old getName]}] $reference]
}
puts "spare eco: [llength $rewired] pins rewired on [dict size $spare_of] spares, [dict size $touched] nets touched"

# ROUTING
# Wires of every touched net go, and the router lays them again beside the base's wires. No cell
# may be added, so antennas are checked, not repaired.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc $::env(RIM_REPORT_PREFIX)_drc.rpt
detailed_route -output_drc $drc -verbose 1
if {[file exists $drc] && [file size $drc]} {
  error "spare eco: routing violations in $drc"
}
set antennas [check_antennas -report_file $::env(RIM_REPORT_PREFIX)_antennas.log]
if {$antennas} {
  error "spare eco: $antennas antenna violations, which only a new diode would repair"
}

# CELLS
# Nothing may be added, removed, moved, resized or swapped.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    puts "spare eco: $name was added"
    incr changed
  } elseif {[dict get $start_cells $name] ne $now} {
    puts "spare eco: $name changed from [dict get $start_cells $name] to $now"
    incr changed
  }
  dict unset start_cells $name
}
dict for {name cell} $start_cells {
  puts "spare eco: $name was removed"
  incr changed
}
if {$changed} {
  error "spare eco: $changed cells changed; a metal-only change keeps every cell"
}

# RECORDS
set changes [open $::env(RIM_REPORT_PREFIX)_changes.tsv w]
puts $changes "change\tpin or net\tfrom\tto"
foreach entry $rewired {
  lassign $entry pin old reference
  puts $changes "rewired\t$pin\t$old\t$reference"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "rerouted\t$name\t\t"
}
close $changes
puts "spare eco: antenna check $antennas, [dict size $touched] nets rerouted, no cell changed"

write_db $::env(RIM_OUT)
