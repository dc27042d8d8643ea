source [file join [file dirname [info script]] .. flow lib.tcl]

# The outline's target comes from the Makefile: 52% for the base and 55% for the reduced outline within two
# points for the function's cells, 62% for the compact outline within one point with the spare cells.
set target $::env(UTILIZATION_TARGET)
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
set with_spares [expr {[info exists ::env(UTILIZATION_SPARES)] && $::env(UTILIZATION_SPARES)}]
set lowest [expr {$target - $tolerance}]
set highest [expr {$target + $tolerance}]

read_views
read_db $build/$::env(STAGE).odb
set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# standard cells and macros over the core
# Spare cells are counted apart, and the target holds for the function's cells.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$chip getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area <= 0} {
    puts "utilization: FAIL, $::env(STAGE) has no core or no standard cells"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) in %s" $utilization $cell_area \
    $macro_area $core_area $::env(STAGE)]
if {$spare_area > 0} {
    set total [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}]
    append figures [format ", spare cells %.0f um2 apart (%.2f%% with them)" $spare_area $total]
    if {$with_spares} {
        set figures [format "%.2f%% with the spare cells, %s" $total $figures]
        set utilization $total
    }
} elseif {$with_spares} {
    puts "utilization: FAIL, $::env(STAGE) has no spare cells to count"
    exit 1
}
if {$utilization < $lowest || $utilization > $highest} {
    puts "utilization: FAIL, $figures, outside $lowest% to $highest%"
    exit 1
}
puts "utilization: PASS, $figures"
