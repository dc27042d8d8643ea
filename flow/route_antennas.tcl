source [file join [file dirname [info script]] route.tcl]

# diodes alone, since the layout is extracted only after the ECO stage
set antenna_stage 10_route
set antenna_repair_options -diode_only
source [file join [file dirname [info script]] antenna_margin.tcl]

save_stage 10_route 1
report_stage 10_route
