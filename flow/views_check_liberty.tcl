source [file dirname [info script]]/views_ports.tcl
set corner $::env(RIM_CORNER)
set library rim_$corner
read_liberty $::env(RIM_LIB)

set faults {}
if {[get_libs -quiet $library] eq "" || [get_lib_cells -quiet $library/rim] eq ""} {
  puts "liberty check: FAIL, no cell $library/rim in $::env(RIM_LIB)"
  exit 1
}

# PINS
# Every bit of the RTL's ports is a pin of the same direction.
set ports [read_ports $::env(RIM_PORTS)]
set bits [port_bits $ports]
foreach entry $bits {
  lassign $entry name direction
  set pin [get_lib_pins -quiet $library/rim/$name]
  if {$pin eq ""} {
    lappend faults "no pin $name"
  } elseif {[get_property $pin direction] ne $direction} {
    lappend faults "pin $name is [get_property $pin direction], the RTL has $direction"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "liberty check: $fault"
  }
  puts "liberty check: FAIL, [llength $faults] faults"
  exit 1
}

# ARCS
# The model is timed inside a top that wires every port out. With ideal clocks of one long period
# and zero port delays, a finite slack at an input pin means a check against a clock, and the
# slack at an output gives its clock-to-output delay.
set period 10000.0
set wrapper [file rootname $::env(RIM_OUT)].v
set file [open $wrapper w]
puts $file "module rim_boundary ("
puts $file [join [lmap port $ports {
  lassign $port name direction msb lsb
  expr {$msb == 0 && $lsb == 0 ? "  $direction $name" : "  $direction \[$msb:$lsb\] $name"}
}] ",\n"]
puts $file ");"
puts $file "  rim u_rim ("
puts $file [join [lmap port $ports { string cat "    ." [lindex $port 0] "(" [lindex $port 0] ")" }] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design rim_boundary

set data_inputs {}
set outputs {}
foreach entry $bits {
  lassign $entry name direction
  if {$direction eq "output"} {
    lappend outputs $name
  } elseif {$name ni {clk axil_clk}} {
    lappend data_inputs $name
  }
}

set report [open $::env(RIM_OUT) w]
set clock_to_output 0.0
foreach clock {clk axil_clk} {
  create_clock -name $clock -period $period [get_ports $clock]
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]

  set checked {}
  foreach name $data_inputs {
    if {[get_property [get_pins u_rim/$name] slack_max] ne "INF"} {
      lappend checked $name
    }
  }
  set launched {}
  set worst 0.0
  foreach name $outputs {
    set slack [get_property [get_ports $name] slack_max]
    if {$slack ne "INF"} {
      lappend launched $name
      set worst [expr {max($worst, $period - $slack)}]
    }
  }
  set clock_to_output [expr {max($clock_to_output, $worst)}]
  puts $report "$clock inputs_checked [llength $checked] outputs_launched [llength $launched] clock_to_output_ps [format %.1f $worst]"
  puts "liberty check: $corner, $clock: [llength $checked] of [llength $data_inputs] inputs have a setup check, [llength $launched] of [llength $outputs] outputs a clock-to-output arc, the latest [format %.1f $worst] ps"
  if {![llength $checked] || ![llength $launched]} {
    lappend faults "no arc related to $clock"
  }
  dict set arcs $clock [concat $checked $launched]

  # Deleting the clock also removes the port delays that refer to it.
  delete_clock [get_clocks $clock]
}

set without {}
foreach name [concat $data_inputs $outputs] {
  if {$name ni [dict get $arcs clk] && $name ni [dict get $arcs axil_clk]} {
    lappend without $name
  }
}
puts $report "ports_without_arc $without"
puts $report "clock_to_output_ps [format %.1f $clock_to_output]"
close $report
puts "liberty check: $corner, ports with no arc to either clock: [expr {[llength $without] ? $without : {none}}]"

# CORNER ORDER
# A model written with a slower corner loaded keeps that corner's clock-to-output, so each faster
# corner's latest output must come earlier.
if {[info exists ::env(RIM_SLOWER)]} {
  set file [open $::env(RIM_SLOWER)]
  regexp -line {^clock_to_output_ps (\S+)$} [read $file] -> slower
  close $file
  if {$clock_to_output >= $slower} {
    lappend faults "latest clock-to-output [format %.1f $clock_to_output] ps is not below the slower corner's $slower ps"
  } else {
    puts "liberty check: $corner, latest clock-to-output [format %.1f $clock_to_output] ps against $slower ps at the slower corner"
  }
}

# RESULT
foreach fault $faults {
  puts "liberty check: $fault"
}
if {[llength $faults]} {
  puts "liberty check: FAIL, [llength $faults] faults"
  exit 1
}
puts "liberty check: PASS"
