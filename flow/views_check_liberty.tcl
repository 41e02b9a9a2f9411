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

# CLOCK PINS
# clk and axil_clk are the model's clock pins, and no other pin is one.
set clocks {clk axil_clk}
foreach entry $bits {
  lassign $entry name direction
  set is_clock [get_property [get_lib_pins $library/rim/$name] is_clock]
  if {$is_clock != ($name in $clocks)} {
    lappend faults "pin $name is [expr {$is_clock ? {} : {not }}]a clock pin"
  }
}

# EXPECTED ARCS
# Each port is timed against the clock of its budget in the functional constraints. The ports that
# the RTL leaves unread or drives with a constant have no arc at all.
set no_arc [expr {[info exists ::env(RIM_NO_ARC)] ? $::env(RIM_NO_ARC) : {}}]
set file [open $::env(RIM_SDC)]
set budget_lines [lsearch -all -inline -regexp [split [read $file] "\n"] {^set_(input|output)_delay }]
close $file

# ARCS
# The model is timed inside a top that wires every port out. With ideal clocks of one long period
# and zero port delays, a finite slack at an input pin means a check against a clock, and the
# slacks at an output give its latest and earliest clock-to-output delay.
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

set budget_clock {}
foreach line $budget_lines {
  if {![regexp {\-clock (\S+) .*\[get_ports (\{[^\}]*\}|[^\s\]]+)\]$} $line -> clock patterns]} {
    lappend faults "unread budget in $::env(RIM_SDC): $line"
    continue
  }
  foreach port [get_ports -quiet [string trim $patterns "{}"]] {
    dict set budget_clock [get_full_name $port] $clock
  }
}

set data_inputs {}
set outputs {}
foreach entry $bits {
  lassign $entry name direction
  if {$direction eq "output"} {
    lappend outputs $name
  } elseif {$name ni $clocks} {
    lappend data_inputs $name
  }
}

set report [open $::env(RIM_OUT) w]
set clock_to_output 0.0
set arcs {}
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]

  set checked 0
  foreach name $data_inputs {
    set pin [get_pins u_rim/$name]
    foreach {kind slack} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {$slack ne "INF"} {
        dict set arcs $name $clock $kind 1
      }
    }
    incr checked [dict exists $arcs $name $clock setup]
  }
  set launched 0
  set worst 0.0
  foreach name $outputs {
    set port [get_ports $name]
    set latest [get_property $port slack_max]
    if {$latest ne "INF"} {
      dict set arcs $name $clock latest 1
      set worst [expr {max($worst, $period - $latest)}]
      incr launched
    }
    if {[get_property $port slack_min] ne "INF"} {
      dict set arcs $name $clock earliest 1
    }
  }
  set clock_to_output [expr {max($clock_to_output, $worst)}]
  puts $report "$clock inputs_checked $checked outputs_launched $launched clock_to_output_ps [format %.1f $worst]"
  puts "liberty check: $corner, $clock: $checked of [llength $data_inputs] inputs have a setup check, $launched of [llength $outputs] outputs a clock-to-output arc, the latest [format %.1f $worst] ps"

  # Deleting the clock also removes the port delays that refer to it.
  delete_clock [get_clocks $clock]
}

set without {}
set elsewhere {}
foreach name [concat $data_inputs $outputs] {
  set kinds [expr {$name in $outputs ? {latest earliest} : {setup hold}}]
  if {$name in $no_arc || [regsub {\[\d+\]$} $name {}] in $no_arc} {
    if {[dict exists $arcs $name]} {
      lappend faults "port $name has an arc to [dict keys [dict get $arcs $name]], though the RTL leaves it unread or constant"
    }
    lappend without $name
    continue
  }
  set complete {}
  foreach clock $clocks {
    if {[llength [lmap kind $kinds { if {![dict exists $arcs $name $clock $kind]} continue; set kind }]] == 2} {
      lappend complete $clock
    }
  }
  if {![llength $complete]} {
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : "none"}]
    lappend faults "port $name has no $kinds arcs against one clock (found: $found)"
  } elseif {![dict exists $budget_clock $name]} {
    lappend faults "port $name has no budget in $::env(RIM_SDC)"
  } elseif {[dict get $budget_clock $name] ni $complete} {
    lappend elsewhere $name
  }
}
puts $report "ports_without_arc $without"
puts $report "clock_to_output_ps [format %.1f $clock_to_output]"
close $report
puts "liberty check: $corner, ports without arcs, as the RTL leaves them unread or constant: [expr {[llength $without] ? $without : {none}}]"
puts "liberty check: $corner, ports whose arcs are against the other clock than their budget's: [expr {[llength $elsewhere] ? $elsewhere : {none}}]"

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
foreach fault [lrange $faults 0 19] {
  puts "liberty check: $fault"
}
if {[llength $faults] > 20} {
  puts "liberty check: and [expr {[llength $faults] - 20}] faults more"
}
if {[llength $faults]} {
  puts "liberty check: FAIL, [llength $faults] faults"
  exit 1
}
puts "liberty check: PASS"
