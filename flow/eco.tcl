source [file join [file dirname [info script]] lib.tcl]

load_stage 10_route

# The port budgets count from the mean clock arrival once the tree exists, as at sign-off, so that hold on the
# port paths is repaired against the same reference.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# The pins of each signal net, with the place and master of their cells.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
                [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

proc extract {} {
    global build rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/11_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/11_eco.spef
    }
}

extract
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# An ECO round runs only for violations on the extracted routes, or for hold within a small margin, which
# the sign-off extraction can take away. Cells that are new or resized move, and only the nets that they
# touch are routed again.
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
    remove_fillers
    set before [net_pins]
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    # Wires of the nets whose pins changed or moved are removed, so that the router lays them anew.
    set touched 0
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    puts "$touched nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/11_eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract
    puts [format "after the round: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

save_stage 11_eco 1
report_stage 11_eco
