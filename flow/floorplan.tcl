source [file join [file dirname [info script]] lib.tcl]

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints
set_dont_use $dont_use_cells

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 across, 0.42 up) instead of the layers' alternating pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] $block floorplan.tcl]

save_stage 2_floorplan
report_stage 2_floorplan
