source [file join [file dirname [info script]] lib.tcl]

load_stage 7_place
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/8_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

save_stage 8_global_route 1
report_stage 8_global_route
