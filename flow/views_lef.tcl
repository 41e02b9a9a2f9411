source $::env(RIM_PLAN)
read_db $::env(RIM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set out $::env(RIM_OUT)

# SHAPES OF AN ABSTRACT
# Returns {obs {LAYER {rect ...}} pins {NAME {{LAYER rect} ...}}}, each rect in microns.
proc lef_shapes {path} {
  set file [open $path]
  set obs {}
  set pins {}
  set section ""
  set pin ""
  set layer ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set section pin
        set pin [lindex $words 1]
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set rect [lrange $words 1 4]
        if {$section eq "obs"} {
          dict lappend obs $layer $rect
        } elseif {$section eq "pin"} {
          dict lappend pins $pin [list $layer $rect]
        }
      }
      POLYGON {
        error "abstract: $path has a polygon, which this script does not read"
      }
    }
  }
  close $file
  list obs $obs pins $pins
}

proc overlaps {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

proc inside {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}
}

# CLOCK PINS
# The flow marks the clock nets, not their terminals; the abstract gives the clock ports USE CLOCK.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    puts "abstract: [$bterm getName] is a clock pin"
  }
}

# KEEP-OUT
# The corner is left to the SoC's monitor, so the abstract leaves it open on M1-M4. That holds only
# if the block has no cell there and no shape of its own on those layers: the routing obstructions
# that kept the router out are taken off in this session, and the detailed abstract must then
# show nothing there.
set keepout $plan_keepout
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  if {[overlaps $rect $keepout]} {
    error "abstract: instance [$inst getName] lies in the keep-out"
  }
}

set lower_layers {M1 M2 M3 M4}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  if {[[$box getTechLayer] getName] in $lower_layers && [inside $rect $keepout]} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_abstract_lef -bloat_factor 0 $out.shapes
set detailed [lef_shapes $out.shapes]
foreach layer $lower_layers {
  foreach rect [expr {[dict exists $detailed obs $layer] ? [dict get $detailed obs $layer] : {}}] {
    if {[overlaps $rect $keepout]} {
      error "abstract: a shape on $layer at $rect lies in the keep-out"
    }
  }
}

# SUPPLY PINS
# The M9 straps are the supply pins; the detailed abstract repeats them as obstructions, and
# anything else on M9 would need an obstruction of its own.
set supply_rects {}
dict for {pin shapes} [dict get $detailed pins] {
  foreach shape $shapes {
    lassign $shape layer rect
    if {$pin in {VDD VSS}} {
      if {$layer ne "M9"} {
        error "abstract: supply pin $pin has a shape on $layer"
      }
      lappend supply_rects $rect
    }
  }
}
foreach rect [dict get $detailed obs M9] {
  set covered 0
  foreach pin_rect $supply_rects {
    if {[inside $rect $pin_rect]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    error "abstract: an M9 shape at $rect is no supply pin"
  }
}

# PINS
write_abstract_lef -bloat_occupied_layers $out.pins
set file [open $out.pins]
set text [read $file]
close $file
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} {
  error "abstract: no OBS section in $out.pins"
}

# OBSTRUCTIONS
# M1-M4 cover the die but the keep-out, M5-M7 the whole die, M8 the supply straps as drawn.
lassign $plan_die die_x0 die_y0 die_x1 die_y1
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set open_rects {}
foreach rect [list \
  [list $die_x0 $die_y0 $die_x1 $keep_y0] \
  [list $die_x0 $keep_y1 $die_x1 $die_y1] \
  [list $die_x0 $keep_y0 $keep_x0 $keep_y1] \
  [list $keep_x1 $keep_y0 $die_x1 $keep_y1]] {
  lassign $rect x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    lappend open_rects $rect
  }
}

set obs "  OBS\n"
foreach layer $lower_layers {
  append obs "    LAYER $layer ;\n"
  foreach rect $open_rects {
    append obs "      RECT $rect ;\n"
  }
}
foreach layer {M5 M6 M7} {
  append obs "    LAYER $layer ;\n"
  append obs "      RECT $die_x0 $die_y0 $die_x1 $die_y1 ;\n"
}
append obs "    LAYER M8 ;\n"
foreach rect [dict get $detailed obs M8] {
  append obs "      RECT $rect ;\n"
}
append obs "  END\n"

set file [open $out w]
puts -nonewline $file [string range $text 0 $cut]
puts -nonewline $file $obs
puts $file "END $design"
puts $file "END LIBRARY"
close $file
file delete $out.shapes $out.pins
puts "abstract: [llength $open_rects] rectangles a layer on M1-M4, [llength [dict get $detailed obs M8]] on M8"
