# PORT BUFFERS
# The repair after placement removes buffers where that gains setup slack, and a port buffer that
# the floorplan's sizing replaced by a buffer of its own can go with them, which leaves a port that
# meets logic with nothing between. Before that repair every buffer that stands alone on an input
# port's net, or drives an output port, and is not dont_touch already (the scan outputs' drivers)
# is held dont_touch; flow/port_buffers_release.tcl releases them after it, so the later stages
# size them as before. The stage's cell list is set here too,
# since this hook takes the place of flow/dont_use.tcl.
source flow/dont_use.tcl

proc rim_port_buffers {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] != 1} {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
    } else {
      set inst ""
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        continue
      }
    }
    if {[string match "BUF*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend held [$inst getName]
    }
  }
  return [lsort -unique $held]
}

set ::rim_held_port_buffers [rim_port_buffers]
foreach name $::rim_held_port_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
puts "port buffers: [llength $::rim_held_port_buffers] held through the repair after placement"
