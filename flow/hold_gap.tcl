# LIBRARIES
# The repair stages see both corners in one session. The extracted layout is timed one corner a
# session, as sign-off times it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set estimate $::env(RIM_ESTIMATE)
set corners [expr {$estimate eq "extracted" ? [list $::env(RIM_CORNER)] : {slow fast}}]

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$tag] $group].lib.gz
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
# The sign-off timer reads the layout as DEF.
if {$estimate eq "extracted"} {
  foreach lef $::env(RIM_LEFS) {
    read_lef $lef
  }
  read_def $::env(RIM_DEF)
} else {
  read_db $::env(RIM_ODB)
}
source $platform/setRC.tcl

# PARASITICS
# placement and global_route are the estimates of the repair after the tree and after global
# routing, with the clock wires on M5 as in the flow. extracted reads the final layout's SPEF.
switch $estimate {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    set_wire_rc -clock -layer M5
    source $platform/fastroute.tcl
    source tools/pre_route.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(RIM_SPEF)
  }
  default {
    error "hold gap: unknown estimate $estimate"
  }
}

# CONSTRAINTS
# Read once the wires are known, since the port budgets take the clock's mean arrival at reading.
set ::clock_tree_built 1
read_sdc $::env(RIM_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Hold slack of every timed endpoint, a report for each corner.
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $::env(RIM_OUT)_$corner.rpt
  puts "hold gap: $estimate, worst hold [format %.3f [worst_slack -min -corner $corner]] ps at the $corner corner"
}
