set design echo_eq
set macro_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# views
# The views are the ones that sign-off reads: the flow platform's copy of the kit first, the kit itself for
# memories that the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc kit_view {kind name} {
    global platform memories
    foreach file [list $platform/$kind/$name $memories/$kind/$name] {
        if {[file exists $file]} {
            return $file
        }
    }
    error "no $kind view $name"
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters { kit_view lef $master.lef }]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libs [kit_view lib ${master}_slow_1p08V_125C.lib]
}
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libs [kit_view lib ${master}_fast_1p32V_m55C.lib]
}
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { kit_view gds $master.gds }]
set klayout_tech $platform/sg13g2.lyt
set klayout_map $platform/sg13g2.map
set sdc constraints/$design.func.sdc
set rc_file $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules

# floorplan
# The outline is a whole number of rows and sites inside fixed margins. Everything but the south edge is placed
# from the north-west corner, so a lower outline only moves the south edge.
set site CoreSite
set row_height 3.78
set site_width 0.48
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_sites 5150
set base_rows 434
set core_rows [expr {[info exists ::env(CORE_ROWS)] ? $::env(CORE_ROWS) : $base_rows}]
set die_width [expr {$core_sites * $site_width + 2 * $margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
set base_die_height [expr {$base_rows * $row_height + 2 * $margin_y}]
set south_strip_share 0.06
set halo 40
set channel_halo 10
set buffer_channel 100
set macro_gap 20
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set macro_strap_width 3.0
set macro_strap_pitch 25.0

# placement
set place_density 0.62
set port_buffer sg13g2_buf_2
set case_ports {scan_en scan_mode}
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_*
    sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 500.0
set trunk_levels 3
set trunk_layers Metal4-Metal5
set free_root_buffer sg13g2_buf_2
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster 8
set clock_fanout 8
set pad_buffer sg13g2_buf_4
set pad_step 0.12
# balancing measures a leaf tree at the registers behind its buffers
set balance_through {sg13g2_buf_*}
set memory_clock_lead 0.8
set clock_skew_limit 0.15
set hold_margin 0.1
set eco_hold_margin 0.05
# no electrical repair in the ECO round unless a release sets the slow corner's capacitance scale
set eco_electrical_scale 0

# routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_slack_limit 0.2

# scan
set scan_chains 8
set scan_axi_chains 1
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set reset_ports {rst_n rst_axi_n}
set scan_band 20.0

# A release whose layout differs adds its own settings.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}
