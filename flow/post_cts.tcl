source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# UNLOADED BUFFERS
# Where RIM_DROP_UNLOADED is set, buffers and inverters that the repair after placement left
# driving nothing are removed.
if {[info exists ::env(RIM_DROP_UNLOADED)]} {
  source [file dirname [info script]]/unloaded_buffers.tcl
  puts "unloaded buffers: [drop_unloaded_buffers $block] removed"
}

# MEMORY CLOCK PINS
# Each memory gets a clock buffer beside its pins, fed from the leaf net of the free register tree
# whose nearest register lies closest to it, so the memory is clocked with the registers. A memory
# whose clock pins hang on clock gates of their own (RIM_MEMORY_GATES) has the buffer drive the
# gates' clock pins instead.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memory_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set memory_pins {}
set memory_sites {}
set memory_gates {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin root gate
  dict lappend memory_pins $inst_name [list $pin $root]
  if {$gate ne ""} {
    dict lappend memory_gates $inst_name $gate
  }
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
  dict set memory_sites $inst_name [list $x $y]
  set memory_net [odb::dbNet_create $block ${base}_clock]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $memory_net
  if {[dict exists $memory_gates $inst_name]} {
    foreach gate [dict get $memory_gates $inst_name] {
      [[$block findInst $gate] findITerm CLK] connect $memory_net
    }
  } else {
    foreach entry $pins {
      [$memory findITerm [lindex $entry 0]] connect $memory_net
    }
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

# HOLD BUFFERS OF THE PLACEMENT REPAIR
# The repair after placement fixes hold against ideal clocks, blind to the skew and to the
# memories' taps. Its buffers go now, and the repair below puts back what the tree needs.
set early_hold {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend early_hold [$inst getName]
  }
}
if {[llength $early_hold]} {
  remove_buffers [get_cells $early_hold]
}
set kept {}
foreach name $early_hold {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
puts "placement hold buffers: [expr {[llength $early_hold] - [llength $kept]}] removed, kept: [join $kept {, }]"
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
# A memory input needs 50 ps of hold at every corner, since the memory's only view is typical, so
# a memory clocked after the registers that drive it needs hold buffers on every input. Clocked
# earlier, it loses input setup, of which the write data has hundreds of ps and the bin banks'
# addresses some 50 ps, and its read data, which leaves 218 ps after the clock, gains. A tap high
# in the tree also loads the nets that clock many registers and moves them against the rest. Each
# memory is therefore tried on every level above its leaf net and takes the one with the least
# total hold violation in the design, while its own inputs keep 30 ps of setup. A memory's own clock
# gates count their enables among its inputs.
proc memory_input_setup {name {gates {}}} {
  set setup 1e9
  set pins [get_pins -of_objects [get_cells $name]]
  foreach gate $gates {
    lappend pins [get_pins -of_objects [get_cells [string map {\\ {}} $gate]] -filter "lib_pin_name == ENA"]
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} continue
    set late [get_property $pin slack_max]
    if {[string is double -strict $late]} {
      set setup [expr {min($setup, $late)}]
    }
  }
  return $setup
}

set setup_floor 30.0
if {[info exists ::env(RIM_TAP_SETUP_FLOOR)]} {
  set setup_floor $::env(RIM_TAP_SETUP_FLOOR)
}

# A tap high in the tree can also slow the branch that clocks the port registers. Where
# RIM_TAP_PORT_GAP is set, a level is taken only if every port register of clk stays within that
# many ps of the registers' mean latency; the sign-off allows 30.
set port_gap_limit ""
set port_registers {}
if {[info exists ::env(RIM_TAP_PORT_GAP)]} {
  set port_gap_limit $::env(RIM_TAP_PORT_GAP)
  foreach cell [get_fanout -from [get_ports {s_* m_rpt_tready rst_n}] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports {s_*_tready s_axil_* m_rpt_* irq}] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}

proc port_register_gap {port_registers} {
  set mean [mean_register_latency clk]
  set gap 0.0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $port_registers [get_full_name $cell]]} continue
    set gap [expr {max($gap, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $gap
}

# Where RIM_TAP_REGISTER_SHIFT is set, a level is taken only if no register of clk moves by more
# than that many ps from its latency with the memory untapped, and a memory with no such level
# stops the stage. Without it, a register leaf may take the memory's buffer and the registers on
# that leaf arrive late, and the level with the most input setup is taken when none qualifies.
set register_shift_limit ""
if {[info exists ::env(RIM_TAP_REGISTER_SHIFT)]} {
  set register_shift_limit $::env(RIM_TAP_REGISTER_SHIFT)
}

# Where RIM_TAP_BUFFER_AT_NET is set, each trial also moves the memory's clock buffer to the cell of
# the tapped net nearest the memory, so that the tapped net gets a short stub and the buffer drives
# the wire to the memory. With the buffer beside the memory, a bank on the north edge put 89 um of
# wire on a register leaf and moved its registers by 37 ps.
set buffer_at_net [info exists ::env(RIM_TAP_BUFFER_AT_NET)]

# Where RIM_TAP_BUFFER_AT_VIA is set as well, the buffer then moves to the nearest point at which a
# VDD follow-pin rail meets a via up to the grid's stripes, so that its current does not run along a
# rail that a stripe feeds from one end only. In the derivative with single-port memories the rails
# beside the ramp memories end at their halo, and three memory clock buffers and a leaf buffer at the
# open end of one of them read 21.4 mV of static drop, above the 3% limit.
set ::buffer_at_via [info exists ::env(RIM_TAP_BUFFER_AT_VIA)]
set ::rail_vias {}
if {$::buffer_at_via} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
      lappend ::rail_vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $::rail_vias] == 0} {
    error "memory clock buffers: no via from the VDD rails to the grid"
  }
  puts "memory clock buffers: [llength $::rail_vias] points where a VDD rail meets the grid"
}

proc place_tap_buffer {buffer net site} {
  lassign $site x y
  set best ""
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $cell_x $cell_y]
      set best_distance $distance
    }
  }
  if {$best ne "" && $::buffer_at_via} {
    lassign $best cell_x cell_y
    set via_distance 1e12
    foreach point $::rail_vias {
      lassign $point via_x via_y
      set distance [expr {abs($via_x - $cell_x) + abs($via_y - $cell_y)}]
      if {$distance < $via_distance} {
        set via_distance $distance
        set best [list [expr {$via_x - [[$buffer getMaster] getWidth] / 2}] $via_y]
      }
    }
  }
  if {$best ne ""} {
    $buffer setLocation {*}$best
  }
}

proc register_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc register_shift {untapped} {
  set shift 0.0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $untapped $name]} continue
    set shift [expr {max($shift, abs([get_property $pin arrival_max_rise] - [dict get $untapped $name]))}]
  }
  return $shift
}

dict for {inst_name pins} $memory_pins {
  set base [string map {. _ [ _ ] _ \\ {}} $inst_name]
  set input [[$block findInst ${base}_clock_buffer] findITerm A]
  set name [string map {\\ {}} $inst_name]
  set gates [expr {[dict exists $memory_gates $inst_name] ? [dict get $memory_gates $inst_name] : {}}]
  set leaf [$input getNet]

  if {$register_shift_limit ne ""} {
    $input disconnect
    estimate_parasitics -placement
    set untapped [register_latencies]
  }

  set trials {}
  set net $leaf
  for {set level 0} {$level < 10 && $net ne ""} {incr level} {
    $input disconnect
    $input connect $net
    if {$buffer_at_net} {
      place_tap_buffer [$input getInst] $net [dict get $memory_sites $inst_name]
    }
    estimate_parasitics -placement
    set gap [expr {$port_gap_limit eq "" ? 0.0 : [port_register_gap $port_registers]}]
    lappend trials [list $level $net [total_negative_slack -min] [memory_input_setup $name $gates] $gap]
    if {$register_shift_limit ne ""} {
      set shift [register_shift $untapped]
      lset trials end [concat [lindex $trials end] $shift]
      puts [format "memory clock trial: %s level %d on %s, hold violation %.0f ps, input setup %.1f ps, port registers within %.1f ps, registers moved up to %.1f ps" \
        $inst_name $level [$net getName] [total_negative_slack -min] [lindex $trials end 3] $gap $shift]
    }
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [clock_tree_cell [$iterm getInst]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net [expr {$parent eq "NULL" ? "" : $parent}]
  }

  set choice ""
  foreach trial $trials {
    lassign $trial level net violation setup gap shift
    if {$setup < $setup_floor} continue
    if {$port_gap_limit ne "" && $gap > $port_gap_limit} continue
    if {$register_shift_limit ne "" && $shift > $register_shift_limit} continue
    if {$choice eq "" || $violation > [lindex $choice 2]} {
      set choice $trial
    }
  }
  if {$choice eq "" && $register_shift_limit ne ""} {
    error "memory clock level: no level for $inst_name keeps $setup_floor ps of input setup, the port registers within $port_gap_limit ps and every register within $register_shift_limit ps"
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -real -decreasing -index 3 $trials] 0]
  }
  lassign $choice level net violation setup gap
  $input disconnect
  $input connect $net
  if {$buffer_at_net} {
    place_tap_buffer [$input getInst] $net [dict get $memory_sites $inst_name]
  }
  estimate_parasitics -placement
  puts [format "memory clock level: %s from %s, %d levels above %s, hold violation %.0f ps in all, input setup %.1f ps%s" \
    $inst_name [$net getName] $level [$leaf getName] $violation $setup \
    [expr {$port_gap_limit eq "" ? "" : [format ", port registers within %.1f ps of the mean" $gap]}]]
}

detailed_placement
estimate_parasitics -placement
report_clock_latency

# SCAN ORDER
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
