source $::env(RIM_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Each plan entry names an instance prefix and a master; exactly one instance must match both.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [string map {\\ {}} [$inst getName]] $inst
  }
}

foreach entry $plan_macros {
  lassign $entry prefix master x y orient
  set found {}
  dict for {name inst} $memories {
    if {[string first $prefix $name] == 0 && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master match $prefix"
  }
  set inst [lindex $found 0]

  # place_macro moves the macro by less than a track pitch so that its pins lie on tracks.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  dict unset memories [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] placed_x placed_y
  puts "macro placement: [$inst getName] at [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $orient (plan $x $y)"

  # The memories' pins sit 24 nm from their M4 supply bars. A via dropped from M5 just inside the
  # pin edge breaks M4 spacing to the bar, so M5 is kept off that strip and the pins are reached on M4.
  set box [$inst getBBox]
  set strip [expr {round(0.2 * $dbu)}]
  if {$orient eq "MY"} {
    set strip_x0 [expr {[$box xMax] - $strip}]
    set strip_x1 [$box xMax]
  } else {
    set strip_x0 [$box xMin]
    set strip_x1 [expr {[$box xMin] + $strip}]
  }
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] $strip_x0 [$box yMin] $strip_x1 [$box yMax]
}

if {[dict size $memories]} {
  error "macro placement: no plan entry for [dict keys $memories]"
}
