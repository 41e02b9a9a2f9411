source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Each memory gets a clock buffer beside its pins, fed from the leaf net of the free register tree
# whose nearest register lies closest to it, so the memory is clocked with the registers.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memory_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin root
  dict lappend memory_pins $inst_name [list $pin $root]
}

dict for {inst_name pins} $memory_pins {
  set memory [$block findInst $inst_name]
  set memory_box [$memory getBBox]
  set pin_box [[$memory findITerm [lindex $pins 0 0]] getBBox]
  if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
    set x [expr {[$memory_box xMin] - round(3.0 * $dbu)}]
  } else {
    set x [expr {[$memory_box xMax] + round(3.0 * $dbu)}]
  }
  set y [$pin_box yMin]

  set best ""
  set best_distance 1e12
  dict for {name registers} [clock_free_nets [lindex $pins 0 1]] {
    if {$registers == 0} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![clock_register_sink $iterm]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "memory clock pins: no leaf net for $inst_name"
  }

  set base [string map {. _ [ _ ] _ \\ {}} $inst_name]
  set buffer [odb::dbInst_create $block $memory_buffer_master ${base}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block ${base}_clock]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $memory_net
  foreach entry $pins {
    [$memory findITerm [lindex $entry 0]] connect $memory_net
  }
  puts "memory clock pins: $inst_name from [$best getName], whose nearest register is [expr {$best_distance / double($dbu)}] um away"
}
global_connect

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RIM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BALANCE
# Both trees are built to one insertion delay, so paths between them need only ordinary hold
# repair. The earlier tree gets delay buffers at its root until the means at the slow corner meet.
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set delay_cell BUFx4_ASAP7_75t_L
set step 20.0
set added 0
set gap [expr {[mean_register_latency clk] - [mean_register_latency axil_clk]}]
puts "tree balance: clk minus axil_clk mean latency [format %.1f $gap] ps"
while {abs($gap) > $step / 2 && $added < 12} {
  set port [expr {$gap > 0 ? "axil_clk" : "clk"}]
  insert_buffer -net $port -buffer_cell $delay_cell -buffer_name ${port}_balance -net_name ${port}_balanced
  incr added
  estimate_parasitics -placement
  set last $gap
  set gap [expr {[mean_register_latency clk] - [mean_register_latency axil_clk]}]
  set step [expr {max(abs($last - $gap), 1.0)}]
  puts "tree balance: a delay buffer on $port, gap now [format %.1f $gap] ps"
}

# The delay buffer nearest the port then takes the size that leaves the smallest gap.
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$added > 0} {
  set last_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
  set best_cell [get_property $last_buffer ref_name]
  set best_gap $gap
  foreach cell $trim_cells {
    replace_cell $last_buffer $cell
    estimate_parasitics -placement
    set trial [expr {[mean_register_latency clk] - [mean_register_latency axil_clk]}]
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  replace_cell $last_buffer $best_cell
  estimate_parasitics -placement
  set gap [expr {[mean_register_latency clk] - [mean_register_latency axil_clk]}]
  puts "tree balance: last delay buffer [get_full_name $last_buffer] as $best_cell, gap now [format %.1f $gap] ps"
}

# MEMORY CLOCK LEVEL
# A memory far from any register arrives late from a leaf net. Its buffer moves one level up the
# tree at a time while that brings the memory closer to the registers' mean at the slow corner.
set flop_mean [mean_register_latency clk]
dict for {inst_name pins} $memory_pins {
  set base [string map {. _ [ _ ] _ \\ {}} $inst_name]
  set input [[$block findInst ${base}_clock_buffer] findITerm A]
  set pin_name [string map {\\ {}} $inst_name]/[lindex $pins 0 0]
  set late [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean}]
  for {set level 0} {$level < 4 && $late > 0} {incr level} {
    set current [$input getNet]
    set parent ""
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [clock_tree_cell [$iterm getInst]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$parent eq "" || $parent eq "NULL"} break
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set trial [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean}]
    if {abs($trial) >= abs($late)} {
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      break
    }
    set late $trial
  }
  puts "memory clock level: $inst_name from [[$input getNet] getName], [format %+.1f $late] ps from the registers' mean"
}

detailed_placement
estimate_parasitics -placement
report_clock_latency

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
