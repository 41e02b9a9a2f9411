source $::env(RIM_PLAN)

# PINS
# Sites come from the floorplan plan: streams on the west edge, report, AXI4-Lite and clocks on the south edge.
foreach pin $plan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
