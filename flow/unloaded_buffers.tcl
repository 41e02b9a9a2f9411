# Buffers and inverters whose output drives nothing. Removing one can leave the buffer before it
# unloaded, so the search repeats until none is found. Spare cells drive nothing by design and are
# dont_touch, so they stay.
proc unloaded_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    if {[$inst isDoNotTouch]} continue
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

proc drop_unloaded_buffers {block} {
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
  return $dropped
}
