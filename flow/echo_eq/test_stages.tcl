# memory test stages and ports
# Each memory group's command registers stand as one block at a point of their group, found from the memories'
# places: the middle of the buffer channel, the lane band under the middle of the banks, and above the west part of
# the tap memory's halo. Each memory's port has its registers at the middle of that memory's pin edge, just outside
# the halo. The registers are fixed there before global placement, and the placer puts the comparators and the
# test port's drivers between them and the memory.
set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]

proc group_box {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}

# The point just outside the halo in the middle of a memory's pin edge, the edge that its orientation faces.
proc pin_edge_point {macro_name halo_width} {
    global dbu row_dbu
    set inst [[ord::get_db_block] findInst $macro_name]
    if {$inst eq "NULL"} {
        error "no memory $macro_name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round($halo_width * $dbu) + 2 * $row_dbu}]
    } else {
        set y [expr {[$box yMin] - round($halo_width * $dbu) - 2 * $row_dbu}]
    }
    list $x $y
}

lassign [group_box RM_IHPSG13_1P_1024x64_c2_bm_bist] buffer_x0 buffer_y0 buffer_x1 buffer_y1
lassign [group_box RM_IHPSG13_1P_256x32_c2_bm_bist] bank_x0 bank_y0 bank_x1 bank_y1
lassign [group_box RM_IHPSG13_1P_512x64_c2_bm_bist] tap_x0 tap_y0 tap_x1 tap_y1
set halo_dbu [expr {round($halo * $dbu)}]
set points [dict create \
    u_test_buffer [list [expr {($buffer_x0 + $buffer_x1) / 2}] [expr {($buffer_y0 + $buffer_y1) / 2}]] \
    u_test_history [list [expr {($bank_x0 + $bank_x1) / 2}] [expr {$bank_y0 - $halo_dbu - 4 * $row_dbu}]] \
    u_test_tap [list [expr {$tap_x0 + ($tap_x1 - $tap_x0) / 4}] [expr {$tap_y1 + $halo_dbu + 4 * $row_dbu}]] \
    u_tap_test_port [pin_edge_point u_tap_memory.u_macro $halo]]
for {set index 0} {$index < 4} {incr index} {
    dict set points "buffer_macros\\\[$index\\\].u_test_port" \
        [pin_edge_point "buffer_macros\\\[$index\\\].u_buffer.u_macro" $channel_halo]
    dict set points "history_banks\\\[$index\\\].u_test_port" \
        [pin_edge_point "history_banks\\\[$index\\\].u_bank.u_macro" $halo]
}

# Rows of registers centred on the point, on the rows' own orientation, with two sites between neighbours.
set rows [$chip getRows]
dict for {prefix point} $points {
    set named {}
    foreach inst [$chip getInsts] {
        if {[string first "$prefix." [$inst getName]] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set registers [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
    if {[llength $registers] == 0} {
        error "memory test: no registers under $prefix"
    }
    set width [tcl::mathfunc::max {*}[lmap inst $registers { [$inst getMaster] getWidth }]]
    set pitch [expr {$width + 2 * $site_dbu}]
    set per_row [expr {int(ceil(sqrt([llength $registers] * 2.0)))}]
    set row_count [expr {int(ceil([llength $registers] / double($per_row)))}]
    lassign $point x_mid y_mid
    set y_first [expr {$y_mid - ($row_count * $row_dbu) / 2}]
    set x_first [expr {$x_mid - ($per_row * $pitch) / 2}]
    set index 0
    foreach inst $registers {
        set y [expr {$y_first + ($index / $per_row) * $row_dbu}]
        set x [expr {$x_first + ($index % $per_row) * $pitch}]
        set row [lindex [lmap candidate $rows {
            set box [$candidate getBBox]
            expr {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x + $width <= [$box xMax]
                ? $candidate : [continue]}
        }] 0]
        if {$row eq ""} {
            error "memory test: no row for $prefix at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
        }
        set box [$row getBBox]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "memory test $prefix: [llength $registers] registers at\
        ([ord::dbu_to_microns $x_mid], [ord::dbu_to_microns $y_mid]) um"
}
