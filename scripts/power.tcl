source [file join [file dirname [info script]] .. flow lib.tcl]

# typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(POWER_DB)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics are extracted when the database is routed. A placed database only gets an estimate, which the
# result line says. The extraction reaches the power analysis only once it is written out and read back, as in
# the ECO stage, or the wires count for nothing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

read_vcd -nets -scope $::env(VCD_SCOPE) $::env(VCD)
report_power -format json -digits 4 > $::env(REPORT)
report_power
puts "parasitics: $parasitics"

# static drop
# With a folder of feed points, each rail's static drop is computed from the same cell powers, at the typical
# corner's 1.2 V.
if {[info exists ::env(FEED_POINTS)] && $::env(FEED_POINTS) ne ""} {
    foreach rail {VDD VSS} {
        analyze_power_grid -net $rail -vsrc $::env(FEED_POINTS)/$rail.csv
    }
}
