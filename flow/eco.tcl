# LIBRARIES
# Slow and fast corner in one session, as in the repair stages of the flow.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$tag] $group].lib.gz
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# DESIGN
# The signed-off database with the sign-off's own parasitics, so that the choice of clock leaf is
# judged on the wires as they are.
read_db $::env(RIM_ODB)
source $platform/setRC.tcl
read_spef -corner slow $::env(RIM_SPEF_SLOW)
read_spef -corner fast $::env(RIM_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(RIM_SDC)
set_propagated_clock [all_clocks]

# The flow's barred cells stay barred for the hold repair.
set_dont_use $::env(RIM_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(RIM_PATCH)

set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts [format "eco: start, setup %.2f ps (slow), hold %.2f ps (fast)" $start_setup $start_hold]

# FILL
# Fillers and decaps go now and come back at the end with the same masters.
source flow/eco_steps.tcl
set fill_masters [eco_remove_fill]

# The router follows every edit from here and updates the routes of the nets that change.
global_route -start_incremental

# Every cell present now keeps its place, unless the edits below name it.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set touched_nets {}
set new_cells {}
set changed_cells {}

proc eco_odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc eco_new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

proc eco_new_inst {master_name name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

proc eco_connect {inst term net} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $term"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  return $old
}

# A copied gate keeps its unit's prefix, so that the unit's cells keep one name space.
proc eco_copy_name {name} {
  if {[regexp {^(.*\.)_(\d+)_$} $name -> prefix number]} {
    return ${prefix}eco1_$number
  }
  return eco1_[string map {. _} $name]
}

# NEW REGISTERS
# Every register becomes a scan flop of the same drive and Vt, as the scan swap makes them.
set register_insts {}
foreach entry $eco_registers {
  lassign $entry name master clock
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    error "eco: register $name maps to $master, which has no scan twin"
  }
  set inst [eco_new_inst SDFHx${drive}_ASAP7_75t_$vt [eco_odb_name $name]]
  dict set register_insts $name $inst
  set q [eco_new_net [eco_odb_name $name]_q]
  [$inst findITerm QN] connect $q
}

# LEAVES
# A register or memory output is its net; an input port is read after its port buffer; constants
# get a tie cell each.
set tie_count 0
proc eco_leaf {reference} {
  global block register_insts gate_nets tie_count
  if {[regexp {^gate:(.*)$} $reference -> key]} {
    return [dict get $gate_nets $key]
  }
  if {[regexp {^out:(.*)/([A-Za-z0-9_\[\]]+)$} $reference -> name pin]} {
    if {[dict exists $register_insts $name]} {
      set inst [dict get $register_insts $name]
    } else {
      set inst [$block findInst [eco_odb_name $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for $reference"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $reference drives no net"
    }
    return $net
  }
  if {[regexp {^port:(.*)$} $reference -> port]} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm Y]
      set net [$net getNet]
    }
    return $net
  }
  if {[regexp {^const:([01])$} $reference -> value]} {
    incr tie_count
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set inst [eco_new_inst $master eco1_tie_$tie_count]
    set net [eco_new_net eco1_tie_$tie_count]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
  }
  error "eco: cannot read reference $reference"
}

# COPIED CONES
# Outputs first, so that a gate may read another gate of the cone.
set gate_nets {}
set gate_insts {}
foreach entry $eco_gates {
  lassign $entry name master pin connections
  set inst [eco_new_inst $master [eco_odb_name [eco_copy_name $name]]]
  dict set gate_insts $name $inst
  set net [eco_new_net [eco_odb_name [eco_copy_name $name]]_[string tolower $pin]]
  [$inst findITerm $pin] connect $net
  dict set gate_nets $name/$pin $net
}
foreach entry $eco_gates {
  lassign $entry name master pin connections
  set inst [dict get $gate_insts $name]
  foreach {input reference} $connections {
    if {[$inst findITerm $input] eq "NULL" || [[$inst findITerm $input] getNet] eq "NULL"} {
      eco_connect $inst $input [eco_leaf $reference]
    }
  }
}

# SINKS
# Each changed register input leaves its old net for the copied cone; clock pins are joined below.
set old_nets {}
set clock_sinks {}
foreach entry $eco_sinks {
  lassign $entry sink reference
  regexp {^(.*)/([A-Za-z0-9_\[\]]+)$} $sink -> name pin
  if {$pin eq "CLK"} {
    dict set clock_sinks $name $reference
    continue
  }
  if {[dict exists $register_insts $name]} {
    set inst [dict get $register_insts $name]
  } else {
    set inst [$block findInst [eco_odb_name $name]]
    lappend changed_cells $inst
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for sink $sink"
  }
  set old [eco_connect $inst $pin [eco_leaf $reference]]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# DEAD LOGIC
# Gates and repair buffers that now drive nothing go, back to the registers, ports and memories.
set removed_cells {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch] || [string match ICG* [$master getName]]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      incr outputs
    }
  }
  if {$outputs} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    if {![$iterm isOutputSignal]} {
      lappend old_nets $input
      eco_touch $input
    }
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $eco_gates] gates copied, [llength $removed_cells] cells left dead and removed"

# FIRST PLACES
# A new cell starts at the mean of the placed cells that it shares nets with, so that the detailed
# placement finds room beside its own logic.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set guessed {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour isPlaced] || [dict exists $guessed [$neighbour getName]]} {
          lassign [expr {[$neighbour isPlaced] ? [eco_centre $neighbour] : [dict get $guessed [$neighbour getName]]}] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      dict set guessed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $guessed [$inst getName]]} {
    error "eco: no place for [$inst getName]: it shares no net with a placed cell"
  }
  lassign [dict get $guessed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK ROOTS
# A clock net is traced through buffers, inverters and clock gates back to its port.
proc eco_clock_root {net} {
  global clock_root_of
  set start [$net getName]
  if {[info exists clock_root_of($start)]} {
    return $clock_root_of($start)
  }
  set gated 0
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]]} {
      set root [list [[lindex [$net getBTerms] 0] getName] $gated]
      set clock_root_of($start) $root
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|CLKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_root_of($start) {}
  return {}
}

# CLOCK LEAVES
# Each new flop joins the leaf net of its own clock, ungated as its siblings are, on which the
# arrival at the other flops moves least once its pin is loaded; among the six nearest leaves.
set leaf_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaf_of [$net getName] $inst
}

proc eco_arrivals {flops} {
  set arrivals {}
  foreach flop $flops {
    set pin [get_pins [$flop getName]/CLK]
    lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $arrivals
}

dict for {name reference} $clock_sinks {
  set inst [dict get $register_insts $name]
  if {![regexp {^port:(.*)$} $reference -> clock]} {
    error "eco: $name is clocked from $reference; only ungated clocks are handled"
  }
  lassign [eco_centre $inst] x y
  set candidates {}
  dict for {leaf flops} $leaf_of {
    set net [$block findNet $leaf]
    if {[eco_clock_root $net] ne [list $clock 0]} continue
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    set nearest 1e12
    foreach flop $flops {
      lassign [eco_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend candidates [list $nearest $leaf]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 5]
  if {![llength $candidates]} {
    error "eco: no ungated leaf of $clock for $name"
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance leaf
    set net [$block findNet $leaf]
    set flops [dict get $leaf_of $leaf]
    set before [eco_arrivals $flops]
    [$inst findITerm CLK] connect $net
    set after [eco_arrivals $flops]
    [$inst findITerm CLK] disconnect
    set shift 0.0
    foreach a $before b $after {
      set shift [expr {max($shift, abs($b - $a))}]
    }
    puts [format "eco: %s on %s (%d flops, %.1f um away) moves their arrival by up to %.3f ps" \
      $name $leaf [llength $flops] [expr {double($distance) / $dbu}] $shift]
    if {$best eq "" || $shift < [lindex $best 0]} {
      set best [list $shift $leaf]
    }
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect [$block findNet $leaf]
  eco_touch [$block findNet $leaf]
  puts [format "eco: %s clocked from %s" $name $leaf]
}

# SCAN
# Each new flop joins a 284-flop chain of its own clock after the nearest flop of that clock, so
# the chains still differ by at most one flop. Every scan flop inverts, so the chain's end driver
# becomes an inverter and the chain still passes its input unchanged.
set chains {}
set record [open $::env(RIM_RECORD)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
}
close $record

set chain_lengths {}
dict for {chain names} $chains {
  dict set chain_lengths $chain [llength $names]
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
set resized_cells {}

foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst [dict get $register_insts $name]
  set root [eco_clock_root [[$inst findITerm CLK] getNet]]
  lassign [eco_centre $inst] x y
  set best ""
  dict for {chain names} $chains {
    if {[dict get $chain_lengths $chain] != $shortest} continue
    foreach member $names {
      set flop [$block findInst $member]
      if {[lindex [eco_clock_root [[$flop findITerm CLK] getNet]] 0] ne [lindex $root 0]} continue
      lassign [eco_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $member]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no $shortest-flop chain holds a flop of [lindex $root 0] for $name"
  }
  lassign $best distance chain member
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $member]
  if {$index + 1 < [llength $names]} {
    set next_pin [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SI]
  } else {
    set next_pin [[$block findInst scan_out_driver_$chain] findITerm A]
  }
  set stitch [$next_pin getNet]
  set next_inst [$next_pin getInst]
  set was_dont_touch [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  $next_pin disconnect
  $next_pin connect [[$inst findITerm QN] getNet]
  $next_inst setDoNotTouch $was_dont_touch
  [$inst findITerm SI] connect $stitch
  [$inst findITerm SE] connect [[[$block findInst $member] findITerm SE] getNet]
  eco_touch $stitch
  eco_touch [[$inst findITerm SE] getNet]
  dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
  dict set chain_lengths $chain [expr {$shortest + 1}]

  set driver [$block findInst scan_out_driver_$chain]
  set old_master [$driver getMaster]
  set inverter [string map {BUF INV} [$old_master getName]]
  if {$inverter eq [$old_master getName]} {
    error "eco: the end driver of chain $chain is [$old_master getName], not a buffer"
  }
  # The swap keeps the cell's origin, which under a mirrored orientation moves its lower left
  # corner by the change of width; the corner goes back where it was.
  set corner [$driver getLocation]
  $driver setDoNotTouch 0
  if {![$driver swapMaster [$db findMaster $inverter]]} {
    error "eco: cannot make the end driver of chain $chain an inverter"
  }
  $driver setLocation {*}$corner
  $driver setDoNotTouch 1
  lappend resized_cells [list [$driver getName] [$old_master getName] $inverter]
  foreach iterm [$driver getITerms] {
    eco_touch [$iterm getNet]
  }
  puts [format "eco: %s joins chain %d after %s (%.1f um), whose end driver becomes %s" \
    $name $chain $member [expr {double($distance) / $dbu}] $inverter]
}


# PLACEMENT
set start_places {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
eco_legalize

# REPAIR OF THE NEW PATHS
# Nets that the edits left alone are held, so the repair buffers only the new and changed nets.
# The margin is the flow's, from the measured gap between this estimate and extraction.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $touched_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set hold_margin $::env(RIM_HOLD_MARGIN)
set before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: [expr {[llength [$block getInsts]] - $before_repair}] hold buffers on the new paths"
eco_legalize

# ROUTING
set rerouted [eco_route 1]

# FILL AND SUPPLY
eco_fill $fill_masters

# RECORDS
# The chain record, and what the ECO changed against the signed-off layout.
set record [open $::env(RIM_RECORD_OUT) w]
puts $record "chain\tposition\tinstance\tx_um\ty_um"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    lassign [eco_centre [$block findInst $name]] x y
    puts $record [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }
}
close $record

set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $start_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  } elseif {[$inst getLocation] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
set changes [open $::env(RIM_REPORTS)/eco_changes.tsv w]
puts $changes "change\tcell\tmaster"
foreach entry $added {
  puts $changes "added\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach entry $removed_cells {
  puts $changes "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach entry $resized_cells {
  puts $changes "resized\t[lindex $entry 0]\t[lindex $entry 1] -> [lindex $entry 2]"
}
foreach name $moved {
  puts $changes "moved\t$name\t"
}
foreach name $rerouted {
  puts $changes "rerouted\t$name\t"
}
close $changes
puts "eco: cells added [llength $added], removed [llength $removed_cells], resized [llength $resized_cells], moved [llength $moved], nets rerouted [llength $rerouted]"

write_db $::env(RIM_OUT)
