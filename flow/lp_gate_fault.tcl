read_db $::env(RIM_ODB)
set block [ord::get_db_block]

# MEMORY AND ITS GATE
set memory ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(RIM_MEMORY)} {
    set memory $inst
  }
}
if {$memory eq ""} {
  error "memory gates fault: no memory $::env(RIM_MEMORY)"
}
set gate ""
foreach iterm [[[$memory findITerm clk] getNet] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  error "memory gates fault: no clock gate drives $::env(RIM_MEMORY)/clk"
}

# OTHER MASTER
# The gate is swapped in place, so its pins and wires stay and only its drive changes.
set master [[ord::get_db] findMaster $::env(RIM_GATE_MASTER)]
set old [[$gate getMaster] getName]
$gate swapMaster $master
puts "memory gates fault: [$gate getName] from $old to [$master getName]"
write_db $::env(RIM_OUT)
