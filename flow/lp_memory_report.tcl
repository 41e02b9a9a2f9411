# LIBRARIES
# One corner a session, as sign-off times it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(RIM_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$tag] $group].lib.gz
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The tree is built, so the clocks propagate through it and through the memories' gates.
read_db $::env(RIM_ODB)
set ::clock_tree_built 1
read_sdc $::env(RIM_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(RIM_EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# MEMORY CLOCK PINS
# For each memory clock pin: the clock gate that drives it, if any, the arrival of the rising edge
# at the gate's clock pin and at the memory's, and the rising slew at the memory's pin. Setup
# slacks at the slow corner and hold slacks at the fast one, of the gate's enable, of the memory's
# own enable and of the memory's other inputs. The memories' clock pins are characterized up to
# RIM_SLEW_LIMIT ps, which the slow corner checks.
set check [expr {$corner eq "slow"}]
set slack_property [expr {$check ? "slack_max" : "slack_min"}]
set limit $::env(RIM_SLEW_LIMIT)
set over {}

proc ps {value} {
  if {![string is double -strict $value]} {
    return "-"
  }
  format %.1f $value
}

proc worst {pins property} {
  set slack ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set out [open $::env(RIM_OUT) w]
set kind [expr {$check ? "setup" : "hold"}]
puts $out [join [list corner memory clock_pin gate gate_clock_ps pin_clock_ps pin_slew_ps gate_enable_${kind}_ps memory_enable \
  memory_enable_${kind}_ps memory_inputs_${kind}_ps] \t]
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  set memory [get_full_name $cell]
  set clock_pins {}
  set enables {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_property $pin lib_pin_name]
    if {[regexp {^[rw]?clk$} $name]} {
      lappend clock_pins $pin
    } elseif {[regexp {^(ce|wen|ren)_in$} $name]} {
      dict set enables [string index $name 0] $pin
    } else {
      lappend inputs $pin
    }
  }
  set inputs_slack [worst $inputs $slack_property]

  foreach pin [lsort $clock_pins] {
    set pin_name [get_property $pin lib_pin_name]
    set enable_pin [dict get $enables [expr {[dict exists $enables c] ? "c" : ($pin_name eq "wclk" ? "w" : "r")}]]
    set gate "-"
    set gate_clock ""
    set gate_enable ""
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set gate_cell [get_cells -of_objects $driver]
      set gate [get_full_name $gate_cell]
      set gate_clock [get_property [get_pins -of_objects $gate_cell -filter "lib_pin_name == CLK"] arrival_max_rise]
      set gate_enable [get_property [get_pins -of_objects $gate_cell -filter "lib_pin_name == ENA"] $slack_property]
    }
    set slew [get_property $pin slew_max_rise]
    if {$check && (![string is double -strict $slew] || $slew > $limit)} {
      lappend over "$memory/$pin_name [ps $slew] ps"
    }
    puts $out [join [list $corner $memory $pin_name $gate [ps $gate_clock] [ps [get_property $pin arrival_max_rise]] [ps $slew] \
      [ps $gate_enable] [get_property $enable_pin lib_pin_name] [ps [get_property $enable_pin $slack_property]] [ps $inputs_slack]] \t]
  }
}
close $out
puts [format "memory clocks: %s corner, worst setup %s ps, worst hold %s ps" $corner [ps [worst_slack -max]] [ps [worst_slack -min]]]

if {$check} {
  if {[llength $over]} {
    error "memory clocks: rising slew over $limit ps at [join $over {, }]"
  }
  puts "memory clocks: every memory clock pin within $limit ps of rising slew"
}
