# antenna margin
# The router's own check passes a net at 99.9% of a limit, which the kit's stricter deck can fail. Every net
# above the margin is repaired.
remove_fillers
repair_antennas $antenna_cell -ratio_margin $antenna_route_margin {*}$antenna_repair_options
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/${antenna_stage}_drc.rpt -verbose 1
check_antennas -report_file $build/reports/${antenna_stage}_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
