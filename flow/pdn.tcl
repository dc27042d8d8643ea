source [file join [file dirname [info script]] lib.tcl]

load_stage 3_scan_swap
source [file join [file dirname [info script]] $block pdn.tcl]

save_stage 4_pdn
