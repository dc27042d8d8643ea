set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chip [ord::get_db_block]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Place a macro by its west edge and the depth of its north edge below the die's north edge, moved onto the
# row grid away from the neighbour whose distance counts.
proc place_from_north {inst x depth orient snap} {
    global die_height margin_x margin_y row_height site_width
    lassign [master_size [[$inst getMaster] getName]] width height
    set y [expr {$die_height - $depth - $height}]
    set x [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
    set rows [expr {($y - $margin_y) / $row_height}]
    set rows [expr {$snap eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    set y [expr {$margin_y + $rows * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

lassign [master_size RM_IHPSG13_1P_1024x64_c2_bm_bist] buffer_width buffer_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] tap_width tap_height

# symbol buffer
# Two rows of two in the north-west corner. The top row faces its pins south and the bottom row north, into
# one channel that holds the buffer's registers.
set buffers [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set buffer_top $margin_y
set column [list $margin_x [expr {$margin_x + $buffer_width + $macro_gap}]]
place_from_north [lindex $buffers 0] [lindex $column 0] $buffer_top R0 down
place_from_north [lindex $buffers 1] [lindex $column 1] $buffer_top R0 down
set buffer_bottom [expr {$die_height - [ord::dbu_to_microns [[[lindex $buffers 0] getBBox] yMin]]}]
set buffer_lower_top [expr {$buffer_bottom + $buffer_channel}]
place_from_north [lindex $buffers 2] [lindex $column 0] $buffer_lower_top MX down
place_from_north [lindex $buffers 3] [lindex $column 1] $buffer_lower_top MX down

# history banks
# A row centred on the die, pins south to the lane band below.
set banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set buffer_lower_bottom [expr {$die_height - [ord::dbu_to_microns [[[lindex $buffers 2] getBBox] yMin]]}]
set bank_top [expr {$buffer_lower_bottom + ([info exists bank_gap] ? $bank_gap : $halo)}]
set bank_row [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $macro_gap}]
set x [expr {($die_width - $bank_row) / 2}]
foreach bank $banks {
    place_from_north $bank $x $bank_top R0 down
    set x [expr {$x + $bank_width + $macro_gap}]
}

# tap store
# Below the centre of the lane band, pins north. Its south halo ends where the south strip begins, counted on
# the base outline so that a lower outline leaves it in place. An outline without a reduced variant stands it
# on the south edge of the core.
set taps [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_bottom [expr {$die_height - [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]}]
set lane_band_top [expr {$bank_bottom + $halo}]
set tap_top [expr {$base_die_height * (1 - $south_strip_share) - $halo - $tap_height}]
if {[info exists tap_on_core_edge] && $tap_on_core_edge} {
    set tap_top [expr {$die_height - $margin_y - $tap_height}]
}
place_from_north [lindex $taps 0] [expr {($die_width - $tap_width) / 2}] $tap_top MX up

cut_rows -halo_width_x $channel_halo -halo_width_y $channel_halo -row_min_width [expr {2 * $halo}]

# halos
# The buffer channel keeps a narrow halo on its pin sides, because it holds the buffer's own registers.
foreach inst [concat $buffers $banks $taps] {
    set side [dict create left $halo bottom $halo right $halo top $halo]
    if {$inst in [lrange $buffers 0 1]} {
        dict set side bottom $channel_halo
    } elseif {$inst in [lrange $buffers 2 3]} {
        dict set side top $channel_halo
    }
    set box [$inst getBBox]
    set core [$chip getCoreArea]
    odb::dbBlockage_create $chip \
        [expr {max([$core xMin], [$box xMin] - round([dict get $side left] * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round([dict get $side bottom] * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round([dict get $side right] * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round([dict get $side top] * $dbu))}]
}

# channels between macros
# Gaps narrower than two halos that no pins face are closed, so that no cell is stranded in them.
proc pin_side {inst} {
    expr {[$inst getOrient] eq "MX" ? "north" : "south"}
}
set macros [concat $buffers $banks $taps]
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] <= [$b xMin] && [$b xMin] - [$a xMax] < 2 * $halo * $dbu} {
            set low [expr {max([$a yMin], [$b yMin])}]
            set high [expr {min([$a yMax], [$b yMax])}]
            if {$low < $high} {
                odb::dbBlockage_create $chip [$a xMax] $low [$b xMin] $high
            }
        }
        if {[$a yMax] <= [$b yMin] && [$b yMin] - [$a yMax] < 2 * $halo * $dbu
                && [pin_side $first] ne "north" && [pin_side $second] ne "south"} {
            set low [expr {max([$a xMin], [$b xMin])}]
            set high [expr {min([$a xMax], [$b xMax])}]
            if {$low < $high} {
                odb::dbBlockage_create $chip $low [$a yMax] $high [$b yMin]
            }
        }
    }
}

# pins
# Ports are spread evenly over a stretch of one edge, in the order given, on the routing tracks. Stretches run
# west to east on the north and south edges and north to south on the east and west edges, as depths below
# the north edge.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc place_ports {patterns edge from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set ports [ports_matching $patterns]
    set step [expr {[llength $ports] > 1 ? ($to - $from) / ([llength $ports] - 1) : 0}]
    set at $from
    foreach port $ports {
        switch $edge {
            north { set location [list [expr {round($at / 0.48) * 0.48}] $die_height] }
            south { set location [list [expr {round($at / 0.48) * 0.48}] 0] }
            west { set location [list 0 [expr {round(($die_height - $at) / 0.42) * 0.42}]] }
            east { set location [list $die_width [expr {round(($die_height - $at) / 0.42) * 0.42}]] }
        }
        if {$edge in {north south}} {
            place_pin -pin_name $port -layer $pin_layer_vertical -location $location -pin_size {0.3 1.2} \
                -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $pin_layer_horizontal -location $location -pin_size {1.2 0.3} \
                -force_to_die_boundary
        }
        set at [expr {$at + $step}]
    }
}

set buffer_east [expr {[lindex $column 1] + $buffer_width}]
set channel_top [expr {$buffer_bottom + $channel_halo}]
place_ports {smp_valid smp_ready smp_first smp_i* smp_q*} west $channel_top \
    [expr {$buffer_lower_top - $channel_halo}]
place_ports {fft_valid fft_ready fft_first fft_i* fft_q*} north [expr {$buffer_east + $halo}] \
    [expr {$buffer_east + $halo + 120}]
place_ports {car_valid car_ready car_first car_i* car_q* car_hi* car_hq*} north \
    [expr {$buffer_east + $halo + 160}] [expr {$die_width - 60}]
place_ports {dem_valid dem_ready dem_first dem_csi* dem_i* dem_q*} east 60 [expr {$buffer_lower_top - 40}]
place_ports {rem_valid rem_ready rem_first rem_i* rem_q*} east $lane_band_top [expr {$lane_band_top + 120}]

# Where the tap memory takes the middle of the south edge, every south pin moves west of its halo.
set clock_x [expr {$die_width / 2}]
set tests_from [expr {$clock_x + 60}]
set axi_from 120
if {[info exists south_pins_west_of_tap]} {
    set tap_west [ord::dbu_to_microns [[[lindex $taps 0] getBBox] xMin]]
    set tests_from [expr {$tap_west - $halo - $south_pins_west_of_tap - 180}]
    set clock_x [expr {$tests_from - 48}]
    set axi_from 60
}
place_ports {clk_axi} south [expr {$clock_x - 12}] [expr {$clock_x - 12}]
place_ports {clk} south [expr {$clock_x + 12}] [expr {$clock_x + 12}]
place_ports {rst_axi_n axi_aw* axi_w* axi_b* axi_ar* axi_r*} south $axi_from [expr {$clock_x - 60}]
place_ports {rst_n scan_en scan_mode scan_in* scan_out*} south $tests_from [expr {$tests_from + 180}]

# clock gates
# The gates sit side by side on the lowest row beside the clock pins, so that every gated tree starts at the
# clock root.
set gate_pattern [expr {[info exists unit_gate_pattern] ? $unit_gate_pattern : "*"}]
set gates [lsort -dictionary [lmap inst [$chip getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $gate_pattern [$inst getName]]
        ? [$inst getName] : [continue]}
}]]
set gate_width [lindex [master_size sg13g2_slgcp_1] 0]
set spacing [expr {$gate_width + 4 * $site_width}]
set x [expr {$clock_x - [llength $gates] * $spacing / 2}]
set x [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
set lowest [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [$chip getRows]] 0]
foreach name $gates {
    set gate [$chip findInst $name]
    $gate setOrient [$lowest getOrient]
    $gate setLocation [expr {round($x * $dbu)}] [[$lowest getBBox] yMin]
    $gate setPlacementStatus FIRM
    set x [expr {$x + $spacing}]
}
