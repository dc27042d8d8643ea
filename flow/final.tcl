source [file join [file dirname [info script]] lib.tcl]

load_stage 11_eco

save_stage final 1
write_verilog -remove_cells $fill_cells $build/final.v
