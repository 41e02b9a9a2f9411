source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Consecutive flops of a chain on one leaf net share their whole clock path, so their shift path
# sees no skew and no derate on clock cells of its own. The chains are therefore ordered again once
# the tree exists, leaf by leaf, in strips from west to east.

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that clocks a tree cell or a clock gate.
proc scan_order_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock nets from a leaf up to the port, leaf first.
proc scan_order_ancestors {net} {
  set path {}
  while {$net ne "NULL" && [llength $path] < 64} {
    lappend path [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set net [scan_order_clock_input $driver]
  }
  return $path
}

# Buffers that repair put between a chain's stitch points. Each drives only the next buffer or the
# stitch pin, so they go when the pin is stitched again. The port cells are kept.
proc scan_order_stitch_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} break
    if {![string match BUF* [[$driver getMaster] getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# FLOPS BY LEAF
set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [scan_order_centre $inst] x y
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict lappend leaves [$clock_net getName] [list $inst $x $y $arrival]
  incr flop_count
}

set groups {}
dict for {leaf flops} $leaves {
  set sum_x 0
  set sum_y 0
  set sum_arrival 0.0
  foreach flop $flops {
    lassign $flop inst x y arrival
    incr sum_x $x
    incr sum_y $y
    set sum_arrival [expr {$sum_arrival + $arrival}]
  }
  set count [llength $flops]
  lappend groups [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}] $flops]
}
puts "scan order: $flop_count flops on [llength $groups] leaf nets"

# Each leaf's clock: the port net at the top of its tree.
set domain_of {}
set domain_flops {}
dict for {leaf flops} $leaves {
  set domain [lindex [scan_order_ancestors [$block findNet $leaf]] end]
  dict set domain_of $leaf $domain
  dict incr domain_flops $domain [llength $flops]
}
puts "scan order: flops by clock: $domain_flops"

# STRIPS
# Leaves are taken west to east by their centre and fill the chains in port order, the first
# (count mod 16) chains one flop longer, as at the stitch. A leaf at a strip's edge is split by x.
# The leaves of clk come first and those of axil_clk last, so that the chains cross between the
# clocks in one place only, since a crossing carries the 20 ps clock-pin skew as hold uncertainty.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set groups [lsort -integer -index 1 $groups]
set groups [lsort -integer -index 0 [lmap group $groups {
  list [expr {[dict get $domain_of [lindex $group 0]] eq "clk" ? 0 : 1}] $group
}]]
set groups [lmap entry $groups { lindex $entry 1 }]
set strips {}
set strip {}
set chain 0
set room [expr {$base + ($chain < $extra ? 1 : 0)}]
foreach group $groups {
  lassign $group leaf x y arrival flops
  set flops [lsort -integer -index 1 $flops]
  while {[llength $flops] > 0} {
    set take [expr {min($room, [llength $flops])}]
    set part [lrange $flops 0 [expr {$take - 1}]]
    set flops [lrange $flops $take end]
    lappend strip [list $leaf $x $y $arrival $part]
    incr room -$take
    if {$room == 0} {
      lappend strips $strip
      set strip {}
      incr chain
      set room [expr {$base + ($chain < $extra ? 1 : 0)}]
    }
  }
}
if {[llength $strips] != $chain_count} {
  error "scan order: [llength $strips] strips for $chain_count chains"
}

# ORDER IN A STRIP
# North through the west half of the strip and back south through the east half, as at the stitch,
# so the chain starts and ends at its ports. A strip's leaves of the other clock follow one another,
# so the chain crosses between the clocks at most twice. Within a leaf each next flop is the nearest.
proc scan_order_nearest {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $order
}

set start_reach [expr {round(20.0 * $dbu)}]
set chains {}
set chain 0
foreach strip $strips {
  set strip [lsort -integer -index 1 $strip]
  set half [expr {([llength $strip] + 1) / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set parts [concat $north $south]

  set counts {}
  foreach part $parts {
    dict incr counts [dict get $domain_of [lindex $part 0]] [llength [lindex $part 4]]
  }
  if {[dict size $counts] > 1} {
    set minority [lindex [lsort -stride 2 -index 1 -integer $counts] 0]
    set first [lsearch -exact [lmap part $parts {dict get $domain_of [lindex $part 0]}] $minority]
    set others {}
    set run {}
    foreach part $parts {
      if {[dict get $domain_of [lindex $part 0]] eq $minority} {
        lappend run $part
      } else {
        lappend others $part
      }
    }
    set parts [concat [lrange $others 0 [expr {$first - 1}]] $run [lrange $others $first end]]
  }

  # The scan inputs are timed against the mean clock arrival of clk, so the chain starts on the
  # earliest clk leaf among those near the start of its walk. A later first flop needs hold buffers
  # behind its port, and one on axil_clk also the crossing's uncertainty.
  set first_y [lindex $parts 0 2]
  set best 0
  set best_key 1e12
  for {set index 0} {$index < $half} {incr index} {
    lassign [lindex $parts $index] leaf x y arrival
    if {abs($y - $first_y) > $start_reach} continue
    set key [expr {([dict get $domain_of $leaf] eq "clk" ? 0.0 : 1e6) + $arrival}]
    if {$key < $best_key} {
      set best $index
      set best_key $key
    }
  }
  set parts [concat [list [lindex $parts $best]] [lreplace $parts $best $best]]

  lassign [scan_order_centre [$block findInst scan_in_buffer_$chain]] x y
  set members {}
  foreach part $parts {
    set order [scan_order_nearest [lindex $part 4] $x $y]
    lappend members {*}$order
    lassign [scan_order_centre [lindex $order end]] x y
  }
  lappend chains $members
  incr chain
}

# SCAN WIRE
# Manhattan length from the input port cell through the flops to the output port cell.
proc scan_order_wire {block chain_lists} {
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set index 0
  foreach members $chain_lists {
    set cells [concat [list [$block findInst scan_in_buffer_$index]] $members [list [$block findInst scan_out_driver_$index]]]
    set previous ""
    foreach inst $cells {
      lassign [scan_order_centre $inst] x y
      if {$previous ne ""} {
        lassign $previous px py
        incr total [expr {abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }
    incr index
  }
  expr {double($total) / $dbu}
}

# The order of the stitch after placement, which this replaces.
set old_chains {}
set record [open $::env(RIM_BUILD)/scan_chains_place.tsv]
gets $record
set old {}
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend old $chain [$block findInst $name]
}
close $record
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend old_chains [dict get $old $chain]
}
puts [format "scan order: scan wire %.0f um at the stitch" [scan_order_wire $block $old_chains]]

# STITCH AGAIN
# Every stitch pin loses the hold buffers behind it, then joins its new predecessor.
set removed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    lappend removed {*}[scan_order_stitch_buffers [$inst findITerm SI]]
  }
  lappend removed {*}[scan_order_stitch_buffers [[$block findInst scan_out_driver_$chain] findITerm A]]
}

set leaf_of {}
dict for {leaf flops} $leaves {
  foreach flop $flops {
    dict set leaf_of [[lindex $flop 0] getName] $leaf
  }
}

set record [open $::env(RIM_BUILD)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tx_um\ty_um"
set same_leaf 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet scan_in_buffered_$chain]
  set previous_leaf ""
  set position 0
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [dict get $leaf_of [$inst getName]]
    if {$leaf eq $previous_leaf} {
      incr same_leaf
    }
    set previous_leaf $leaf
    lassign [scan_order_centre $inst] x y
    puts $record [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }
  set driver [$block findInst scan_out_driver_$chain]
  $driver setDoNotTouch 0
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  $driver setDoNotTouch 1
}
close $record

foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

puts [format "scan order: scan wire %.0f um after ordering" [scan_order_wire $block $chains]]
puts "scan order: [llength $removed] buffers of the old order removed"
puts "scan order: $same_leaf of [expr {$flop_count - $chain_count}] shift paths within one leaf net"
