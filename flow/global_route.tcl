source [file join [file dirname [info script]] lib.tcl]

load_stage 8_clock_tree
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

save_stage 9_global_route 1
report_stage 9_global_route

# Detailed routing takes a layout only with timing nearly met. Overflow stops the global route itself.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    error [format "setup %.3f ns and hold %.3f ns are too far off to route in detail" $setup_slack $hold_slack]
}
