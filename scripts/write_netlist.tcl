source [file join [file dirname [info script]] .. flow lib.tcl]

read_views
read_db $build/$::env(STAGE).odb

# Fill and decap cells have no logic, and the cell models lack some of them.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
