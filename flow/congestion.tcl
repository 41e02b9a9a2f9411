read_db $::env(RIM_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(RIM_REPORTS)/congestion.rpt -allow_congestion -verbose
