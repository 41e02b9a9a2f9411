source [file dirname [info script]]/views_corner.tcl
read_verilog $::env(RIM_NETLIST)
link_design rim
read_spef $::env(RIM_SPEF)
read_sdc $::env(RIM_SDC)

# CLOCK ARRIVAL AT EACH REGISTER
# Port budgets count from the mean clock arrival at the registers: the rising-edge flip-flops of
# each clock, without the memories and the clock gates. A register's arrival is midway between its
# early and late arrival, counted from the clock edge that launches it. The rising edge's early and
# late arrivals follow.
proc arrivals {pin clock edges} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach {mark edge_time} $edges {
    set pattern "\\($clock \\$mark\\) r (\\S+):(\\S+) f"
    if {[regexp $pattern $text -> early late] && $early ne "---"} {
      dict set found $mark [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  return $found
}

set out [open $::env(RIM_OUT).new w]
puts $out "corner\t$corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
  if {[llength [all_registers -fall_clock $name -edge_triggered -clock_pins]]} {
    error "latency: $name has falling-edge registers, which this script does not measure"
  }
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set divider 1
      }
    }
    if {$divider} continue
    set found [arrivals [get_full_name $pin] $name [list ^ $rise_time v $fall_time]]
    if {![dict exists $found ^]} {
      error "latency: [get_full_name $pin] has no rising arrival of $name"
    }
    set times [concat {*}[dict values $found]]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    lassign [dict get $found ^] early late
    puts $out [format "register\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" $name [get_full_name $pin] $middle \
      [expr {($early + $late) / 2.0}] $early $late]
    incr count
  }
  if {!$count} {
    error "latency: $name reaches no register"
  }
  puts "latency: $corner, $name, $count registers"
}
close $out
file rename -force $::env(RIM_OUT).new $::env(RIM_OUT)
