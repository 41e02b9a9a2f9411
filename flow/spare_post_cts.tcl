source [file dirname [info script]]/post_cts.tcl

# SPARE FLOPS
# The tree is built and the chains are ordered again, so the spare flops are left alone from here on.
set block [ord::get_db_block]
set record [open $::env(RIM_BUILD)/spares.tsv]
gets $record
set held 0
while {[gets $record line] >= 0} {
  lassign [split $line \t] name master group x y orient clock
  if {$clock eq "-"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: $name is gone after the tree"
  }
  $inst setDoNotTouch 1
  incr held
}
close $record
puts "spares: $held flops dont_touch after the tree"
