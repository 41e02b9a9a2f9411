# PORTS OF THE RTL
# The list is the synthesis frontend's port list of the top, one 'input [7:0] name,' a line.
# Returns {{name direction width} ...} and fills bits with {bit direction} for every bit.
proc read_ports {path} {
  set file [open $path]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+?),?\s*$} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    }
  }
  close $file
  if {![llength $ports]} {
    error "ports: none in $path"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb == 0 && $lsb == 0} {
      lappend bits [list $name $direction]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits [list "$name\[$bit\]" $direction]
    }
  }
  return $bits
}
