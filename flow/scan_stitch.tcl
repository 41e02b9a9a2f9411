set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [scan_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# STRIPS
# Each chain owns a strip of the core with an equal share of the flops, taken west to east in the
# order of the scan ports at the south edge, and runs north through the west half of its strip and
# back south through the east half, so it starts and ends near its ports. The first (count mod 16)
# chains take one flop more.
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# PORT CELLS
# Each scan port gets a cell of its own at the pin. Every scan flop inverts (SI to QN), so a chain
# of odd length ends in an inverter and every chain passes its input unchanged.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc scan_port_cell {block master name port_net dbu} {
  set inst [odb::dbInst_create $block $master $name]
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {[$core yMin] + round(0.54 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCH
# The record of this order is the placed layout's. The order after the clock tree, which the final
# layout keeps, goes to scan_chains.tsv.
set record [open $::env(RIM_BUILD)/scan_chains_place.tsv w]
puts $record "chain\tposition\tinstance\tx_um\ty_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set scan_out [$block findNet "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no net for scan_in or scan_out $chain"
  }

  set input_cell [scan_port_cell $block $buffer_master scan_in_buffer_$chain $scan_in $dbu]
  set input_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_cell findITerm A] connect $scan_in
  [$input_cell findITerm Y] connect $input_net

  set previous $input_net
  set position 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [scan_centre $inst] x y
    puts $record [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }

  # The RTL ties the scan outputs low; the tie cells go.
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set length [llength $members]
  set master [expr {$length % 2 ? $inverter_master : $buffer_master}]
  set output_cell [scan_port_cell $block $master scan_out_driver_$chain $scan_out $dbu]
  [$output_cell findITerm A] connect $previous
  [$output_cell findITerm Y] connect $scan_out

  # Timing repair may neither remove nor resize a port cell, because the chain order after the
  # clock tree starts and ends at these cells.
  $input_cell setDoNotTouch 1
  $output_cell setDoNotTouch 1
  puts "scan stitch: chain $chain, $length flops, [expr {$length % 2 ? {inverting end} : {buffered end}}]"
}
close $record
global_connect
puts "scan stitch: $flop_count flops in $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}]"
