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
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict unset memories [string map {\\ {}} [$inst getName]]
  puts "macro placement: [$inst getName] at $x $y $orient"
}

if {[dict size $memories]} {
  error "macro placement: no plan entry for [dict keys $memories]"
}
