source [file join [file dirname [info script]] lib.tcl]

load_stage 6_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# port buffers
# The buffering of ports leaves out inputs under case analysis, so the test inputs get theirs by hand.
buffer_ports
foreach port $case_ports {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_port
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_place 1
report_stage 7_place
