set source_sdc $::env(RIM_SDC)
set out_path $::env(RIM_OUT)
set latency_files [expr {[info exists ::env(RIM_LATENCY)] ? $::env(RIM_LATENCY) : {}}]

# REFERENCE REGISTERS
# The sign-off command counts port budgets at each corner from the register whose arrival lies
# nearest the mean at that corner. One SDC serves every corner, so it names the register whose late
# arrival at the slow corner and early arrival at the fast corner, where setup and hold are signed
# off, lie nearest those of the sign-off's registers: the least of the larger distance, ties by
# name. Ranked by the distance of its own midpoint to the mean at every corner, a register behind a
# clock gate, whose early and late arrivals lie further apart, took the portrait derivative's shift
# budgets 1.1 ps later than sign-off's at the slow corner.
set means {}
set middles {}
set arrivals {}
set corners {}
foreach path $latency_files {
  set file [open $path]
  set corner ""
  set sums {}
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      corner {
        set corner [lindex $fields 1]
        lappend corners $corner
      }
      register {
        if {[llength $fields] != 7} {
          error "sdc: unread line in $path: $line"
        }
        lassign $fields - clock pin middle rising early late
        dict set arrivals $clock $pin $corner [list $early $late]
        dict set middles $clock $corner $pin $middle
        dict lappend sums $clock $middle
      }
      "" {}
      default {
        error "sdc: unread line in $path: $line"
      }
    }
  }
  close $file
  if {$corner eq "" || ![dict size $sums]} {
    error "sdc: no corner or no register in $path"
  }
  dict for {clock values} $sums {
    dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

set targets {}
dict for {clock by_corner} $middles {
  dict for {corner pins} $by_corner {
    set mean [dict get $means $clock $corner]
    set ranked [lmap {pin middle} $pins { list [expr {abs($middle - $mean)}] $pin }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    dict set targets $clock $corner [dict get $arrivals $clock $nearest $corner]
  }
}

set references {}
dict for {clock pins} $arrivals {
  set ranked {}
  dict for {pin times} $pins {
    if {[dict size $times] != [llength $corners]} continue
    set distance 0.0
    dict for {corner time} $times {
      lassign $time early late
      lassign [dict get $targets $clock $corner] target_early target_late
      switch -- $corner {
        slow { set distance [expr {max($distance, abs($late - $target_late))}] }
        fast { set distance [expr {max($distance, abs($early - $target_early))}] }
      }
    }
    lappend ranked [list $distance $pin]
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  dict set references $clock [list [lindex $best 1] [lindex $best 0]]
}

# RECORDING INTERPRETER
# The constraints run in a child interpreter in which every SDC command prints itself with its
# arguments resolved, and object queries stand for themselves. The constraints read
# RIM_SCAN_EN_FREE, which only the timing model's copy sets.
set scan_en_free [info exists ::env(RIM_SCAN_EN_FREE)]
set child [interp create]
$child eval {unset -nocomplain ::env(RIM_SCAN_EN_FREE)}
if {$scan_en_free} {
  $child eval {set ::env(RIM_SCAN_EN_FREE) 1}
}
set emitted {}
set budget_script_read 0
set queries {}

proc word {value} {
  global queries
  if {[dict exists $queries $value] || [regexp {^[-A-Za-z0-9_.:/]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc emit {line} {
  global emitted
  lappend emitted $line
}

proc query {command args} {
  global queries
  set text "\[[join [concat [list $command] [lmap value $args { word $value }]] { }]\]"
  dict set queries $text 1
  return $text
}

proc command {command args} {
  emit [join [concat [list $command] [lmap value $args { word $value }]] " "]
  return ""
}

proc sourced {path} {
  global budget_script_read
  if {[file tail $path] ne "sdc.tcl"} {
    error "sdc: the constraints source $path, which is not the sign-off command's port-budget script"
  }
  set budget_script_read 1
  return ""
}

proc mean_arrival {clock} {
  global budget_script_read references means corners
  if {!$budget_script_read} {
    error "sdc: at_mean_arrival before the sign-off command's port-budget script is sourced"
  }
  if {![dict size $references]} {
    emit "# $clock: port budgets count from the clock's edge until the arrivals are measured."
    return [list -clock $clock]
  }
  if {![dict exists $references $clock]} {
    error "sdc: no measured register of $clock"
  }
  lassign [dict get $references $clock] pin distance
  set figures [join [lmap corner $corners { format "%.1f ps %s" [dict get $means $clock $corner] $corner }] ", "]
  emit "# $clock: port budgets count from the clock's arrival at $pin,"
  emit "# whose late arrival at the slow corner and early arrival at the fast corner lie within"
  emit "# [format %.3f $distance] ps of those of the register nearest the mean arrival ($figures)."
  return [list -clock $clock -reference_pin [query get_pins $pin]]
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers} {
  $child alias $name query $name
}
$child alias source sourced
$child alias at_mean_arrival mean_arrival
$child alias unknown command

# READER
# Walks the commands of a script, keeps its comments and blank lines, and enters the bodies of
# if commands whose condition holds.
proc walk {text} {
  global child emitted
  set chunk ""
  foreach line [split $text "\n"] {
    append chunk $line "\n"
    if {![info complete $chunk]} continue
    set command [string trim $chunk]
    set chunk ""
    if {$command eq ""} {
      if {[llength $emitted] && [lindex $emitted end] ne ""} {
        emit ""
      }
    } elseif {[string index $command 0] eq "#"} {
      emit $command
    } elseif {[lindex [split $command] 0] eq "if"} {
      if {[llength $command] != 3} {
        error "sdc: only if without else is read: $command"
      }
      # The comment above a resolved condition speaks of the condition, so it goes; a heading stays.
      while {[regexp {^# .*[a-z]} [lindex $emitted end]]} {
        set emitted [lrange $emitted 0 end-1]
      }
      if {[$child eval [list expr [lindex $command 1]]]} {
        walk [string trim [lindex $command 2] "\n"]
      }
    } else {
      $child eval $command
    }
  }
  if {[string trim $chunk] ne ""} {
    error "sdc: incomplete command at the end: $chunk"
  }
}

set file [open $source_sdc]
set text [read $file]
close $file

set arrivals_text [expr {[llength $corners] ? " and the final layout's clock arrivals at the [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners" : ""}]
emit "# Written by make views (flow/views_sdc.tcl) from $source_sdc$arrivals_text. Do not edit."
emit "set_units -time ps -capacitance fF"
emit ""
walk $text
if {[lindex $emitted end] ne ""} {
  emit ""
}
emit "# CLOCK TREES"
emit "# Both trees are built, so both clocks are propagated."
emit "set_propagated_clock \[all_clocks\]"

set file [open $out_path.new w]
puts $file [join $emitted "\n"]
close $file
file rename -force $out_path.new $out_path
puts "sdc: $out_path from $source_sdc, [llength $emitted] lines, reference registers: [expr {[dict size $references] ? $references : {none}}]"
