source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] $block spares.tcl]

# The release 1.1 layout of this outline with groups of spare cells in its free sites. The result stands in for
# the routed stage, so the ECO round and the final stage of the flow follow it unchanged.
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

set chip [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/eco_spares.rpt w]

# Fill cells give way and are placed again afterwards.
remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] spare_cells.tcl]

# routing
# Only the tie nets have no wires, so the router lays them alone.
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_spares_drc.rpt -verbose 1

# antenna margin
# The stricter antenna reading of the project found a gate of release 1.0's routing at 199.92 of its limit of 200.
# Nets within 2% of a limit by the router's own reading, which lies up to 0.7% below the stricter one, get a metal
# bridge next to the gate instead, which adds no cell and lifts the long run off the gate's layer.
repair_antennas $antenna_cell -jumper_only -ratio_margin 2
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

save_stage 10_route 1
report_stage 10_route
