source [file join [file dirname [info script]] lib.tcl]

load_stage 4_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# A release with the memory test fixes its stages' registers at their memory groups first.
if {[info exists test_stages] && $test_stages} {
    source [file join [file dirname [info script]] $block test_stages.tcl]
}

global_placement -timing_driven -density $place_density

save_stage 5_global_place
