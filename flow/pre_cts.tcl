# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the clock net here and join the register tree once it is built.
# Where RIM_MEMORY_GATES is set, a memory clock pin may hang on a clock gate of its own, which stands
# beside the pin. The pin then keeps its short gated net, and the gate's clock pin leaves the clock
# net in its place, so the tree taps the gate as it would tap the memory.
set memory_gates [info exists ::env(RIM_MEMORY_GATES)]
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} continue
    set gate ""
    if {$memory_gates} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      lappend ::memory_clock_pins [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
      $gate_clock disconnect
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins: [llength $::memory_clock_pins] taken off the tree"
