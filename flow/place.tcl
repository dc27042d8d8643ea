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

# spares
# A release that designs its spares in places them here, before the clock tree and routing.
if {[info exists place_spares] && $place_spares} {
    source [file join [file dirname [info script]] $block spares.tcl]
    set chip [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $build/reports/7_spares.rpt w]
    source [file join [file dirname [info script]] spare_cells.tcl]
    close $report
}
check_placement -verbose

save_stage 7_place 1
report_stage 7_place
