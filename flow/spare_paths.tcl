# LIBRARIES
# One corner a session, on the extraction of the ECO's DEF, as flow/eco_timing.tcl times it.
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
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lef $::env(RIM_LEFS) {
  read_lef $lef
}
read_def $::env(RIM_DEF)
read_spef $::env(RIM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RIM_SDC)
set_propagated_clock [all_clocks]

# SPARES ON FAILING PATHS
# Each endpoint below the margin, with the assigned spares that its worst path passes through.
set assigned {}
set assignment [open $::env(RIM_ASSIGN)]
gets $assignment
while {[gets $assignment line] >= 0} {
  dict set assigned [lindex [split $line \t] 2] 1
}
close $assignment

set check [dict get {slow max fast min} $corner]
set out [open $::env(RIM_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(RIM_MARGIN)] {
  set spares {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set inst [get_full_name $cell]
    if {[dict exists $assigned $inst] && $inst ni $spares} {
      lappend spares $inst
    }
  }
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.3f [get_property $path slack]]\t[join $spares ,]"
  incr count
}
close $out
puts "spare paths: $corner corner, $count endpoints below [format %.1f $::env(RIM_MARGIN)] ps"
