source [file join [file dirname [info script]] lib.tcl]

load_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/10_route_drc.rpt -verbose 1

# antennas left by the router
if {[check_antennas -report_file $build/reports/10_antenna.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/10_route_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/10_antenna.rpt
}

# fill
# Plain fill cells only: decap cells break rule M1.b of the PDK.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 10_route 1
report_stage 10_route
