# CLOCK NETWORK QUERIES
# The tree is walked from a clock port's net through buffers and inverters. Clock gates end a walk:
# behind them lie gated branches, not the free tree.

proc clock_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]}
}

# Nets of the free tree below a port, each with the count of register clock pins that it drives.
proc clock_free_nets {port} {
  set block [ord::get_db_block]
  set start [$block findNet $port]
  if {$start eq "NULL"} {
    error "clock nets: no net $port"
  }
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[clock_register_sink $iterm]} {
        incr registers
      } elseif {[clock_tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && ![dict exists $found [[$out getNet] getName]]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    dict set found [$net getName] $registers
  }
  return $found
}

# Nets of a clock network that drive only other cells of the tree: the trunk.
proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set trunk {}
  dict for {name registers} [clock_free_nets $port] {
    if {$registers > 0} continue
    set net [$block findNet $name]
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![clock_tree_cell [$iterm getInst]]} {
        set other 1
      }
    }
    if {!$other && [llength [$net getITerms]] > 1} {
      lappend trunk $name
    }
  }
  return $trunk
}
