# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the clock net here and join the register tree once it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins: [llength $::memory_clock_pins] taken off the tree"
