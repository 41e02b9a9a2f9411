source [file dirname [info script]]/views_corner.tcl
read_verilog $::env(RIM_NETLIST)
link_design rim
read_spef $::env(RIM_SPEF)

# ANNOTATION
# A driver whose net has no load and no port carries no wire, so the extraction leaves it out.
# Every other driver must be annotated in full.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set faults {}
set unloaded {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set found $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  # A top-level input drives its net as a port.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend faults "$section driver $name is no pin or port of the netlist"
    continue
  }
  # An output left open has no net at all, and a port's net has the port's name.
  set net [expr {[get_pins -quiet $name] eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "NULL"} {
    set net ""
  }
  if {$net ne "" && [get_full_name $net] in {VDD VSS}} continue
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] ne $name} {
        lappend loads $port
      }
    }
  }
  if {$section eq "unannotated" && ![llength $loads]} {
    lappend unloaded $name
  } else {
    lappend faults "$section driver $name drives [llength $loads] loads"
  }
}
if {![info exists found] || ![dict exists $found unannotated]} {
  puts "spef check: FAIL, no annotation report"
  exit 1
}

# RESULT
puts "spef check: $corner, [llength [get_nets -hierarchical *]] nets, [dict get $found unannotated] drivers unannotated, [llength $unloaded] of them without a load ([join $unloaded {, }])"
foreach fault $faults {
  puts "spef check: $fault"
}
if {[llength $faults]} {
  puts "spef check: FAIL, [llength $faults] faults"
  exit 1
}
puts "spef check: PASS"
