# FILL
proc eco_remove_fill {} {
  global block
  set masters {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set masters [$master getName] 1
      incr count
    }
  }
  remove_fillers
  puts "eco: $count fillers and decaps removed"
  return [lsort [dict keys $masters]]
}

proc eco_fill {masters} {
  filler_placement $masters
  global_connect
  check_placement
}

# PLACEMENT
# Every cell present at the start of the round is locked, so only new cells and a wider end
# driver move.
proc eco_legalize {} {
  global block start_cells resized_cells db
  set wider {}
  foreach entry $resized_cells {
    lassign $entry name old new
    if {[[$db findMaster $new] getWidth] > [[$db findMaster $old] getWidth]} {
      dict set wider $name 1
    }
  }
  set start_status {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $wider [$inst getName]]} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# ROUTING
# Wires of every net whose pins changed or moved go; the router lays them again beside the
# signed-off wires, then repairs antennas and routes once more.
proc eco_route {round} {
  global block start_cells touched_nets
  set rerouted {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental
  set drc $::env(RIM_REPORTS)/eco_route_drc_$round.rpt
  detailed_route -output_drc $drc -verbose 1
  if {[repair_antennas]} {
    set drc $::env(RIM_REPORTS)/eco_route_drc_${round}_antenna.rpt
    detailed_route -output_drc $drc -verbose 1
  }
  if {[file size $drc]} {
    error "eco: round $round leaves routing violations in $drc"
  }
  set antennas [check_antennas -report_file $::env(RIM_REPORTS)/eco_antennas_$round.log]
  if {$antennas} {
    error "eco: round $round leaves $antennas antenna violations"
  }
  puts "eco: round $round rerouted [dict size $rerouted] nets, antenna check $antennas"
  return [dict keys $rerouted]
}
