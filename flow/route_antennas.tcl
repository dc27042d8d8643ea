source [file join [file dirname [info script]] route.tcl]

# antenna margin
# The router's own check passes a net at 99.9% of a limit, which the kit's stricter deck can fail. Every net
# above the margin gets a diode, since a metal bridge on a routed net left it open to extraction.
remove_fillers
repair_antennas $antenna_cell -ratio_margin $antenna_route_margin -diode_only
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/10_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/10_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 10_route 1
report_stage 10_route
