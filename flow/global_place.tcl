source [file join [file dirname [info script]] lib.tcl]

load_stage 4_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

save_stage 5_global_place
