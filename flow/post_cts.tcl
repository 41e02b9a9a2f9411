source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# UNLOADED BUFFERS
# Where RIM_DROP_UNLOADED is set, buffers and inverters that the repair after placement left
# driving nothing are removed, over and over until none is left, since removing one can leave the
# buffer before it unloaded.
proc unloaded_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend found $inst
      }
    }
  }
  return $found
}

if {[info exists ::env(RIM_DROP_UNLOADED)]} {
  set dropped 0
  while {[llength [set unloaded [unloaded_buffers $block]]]} {
    foreach inst $unloaded {
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set output_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$output_net ne ""} {
        odb::dbNet_destroy $output_net
      }
      incr dropped
    }
  }
  puts "unloaded buffers: $dropped removed"
}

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
# total hold violation in the design, while its own inputs keep 30 ps of setup.
proc memory_input_setup {name} {
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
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

dict for {inst_name pins} $memory_pins {
  set base [string map {. _ [ _ ] _ \\ {}} $inst_name]
  set input [[$block findInst ${base}_clock_buffer] findITerm A]
  set name [string map {\\ {}} $inst_name]
  set leaf [$input getNet]

  set trials {}
  set net $leaf
  for {set level 0} {$level < 10 && $net ne ""} {incr level} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {$port_gap_limit eq "" ? 0.0 : [port_register_gap $port_registers]}]
    lappend trials [list $level $net [total_negative_slack -min] [memory_input_setup $name] $gap]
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
    lassign $trial level net violation setup gap
    if {$setup < $setup_floor} continue
    if {$port_gap_limit ne "" && $gap > $port_gap_limit} continue
    if {$choice eq "" || $violation > [lindex $choice 2]} {
      set choice $trial
    }
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -real -decreasing -index 3 $trials] 0]
  }
  lassign $choice level net violation setup gap
  $input disconnect
  $input connect $net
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
