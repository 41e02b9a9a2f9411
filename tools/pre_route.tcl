source flow/clock_nets.tcl

# CLOCK TRUNK
# The nets between the tree's own cells run on M5 to M7, where the wire is faster and the tree's
# double-spacing rule costs fewer tracks. The leaf nets keep the flow's clock layers.
set trunk {}
foreach port {clk axil_clk} {
  lappend trunk {*}[clock_trunk_nets $port]
}
foreach name $trunk {
  set_net_routing -layers M5-M7 [get_nets $name]
}
puts "clock trunk: [llength $trunk] nets on M5-M7"
