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

# Nets with a standard-cell pin over its slew or capacitance limit on the extracted routes, with the slow
# corner's capacitance scaled as sign-off scales it. The memories' outputs carry a zero capacitance limit in
# their models and are left out, as sign-off leaves them out. The scaled parasitics stay loaded for the
# repair that follows, and the next extraction loads the nominal ones again.
proc electrical_nets {} {
    global build eco_electrical_scale
    set scaled $build/11_eco_scaled.spef
    set in [open $build/11_eco.spef]
    set out [open $scaled w]
    set section {}
    while {[gets $in line] >= 0} {
        if {[regexp {^(\*\S+)} $line -> section]} {
            if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head value]} {
                set line $head[expr {$value * $eco_electrical_scale}]
            }
        } elseif {$section eq "*CAP" && [regexp {^(\d+\s+\S+\s+(?:\S+\s+)?)(\S+)$} $line -> head value]} {
            set line $head[expr {$value * $eco_electrical_scale}]
        }
        puts $out $line
    }
    close $in
    close $out
    read_spef -corner slow $scaled

    set report $build/reports/11_eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin limit] && $limit > 0} {
            set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
            if {$net eq ""} {
                error "no net found for the pin $pin over its limit"
            }
            lappend nets [get_full_name $net]
        }
    }
    close $file
    return [lsort -unique $nets]
}

extract
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set over_limit [expr {$eco_electrical_scale > 0 ? [electrical_nets] : {}}]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit" $setup_slack \
    $hold_slack [llength $over_limit]]

# An ECO round runs only for violations on the extracted routes, or for hold within a small margin, which
# the sign-off extraction can take away. Cells that are new or resized move, and only the nets that they
# touch are routed again. The electrical repair is held to the nets over a limit, because every other net
# already meets its limits on the extracted routes.
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || [llength $over_limit] > 0} {
    remove_fillers
    set before [net_pins]
    global_route -start_incremental
    if {[llength $over_limit] > 0} {
        set held [get_nets -hierarchical *]
        set_dont_touch $held
        unset_dont_touch [get_nets $over_limit]
        repair_design
        unset_dont_touch $held
    }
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
    if {$eco_electrical_scale > 0} {
        puts [format "after the round: %d nets over a slew or capacitance limit" [llength [electrical_nets]]]
        read_spef -corner slow $build/11_eco.spef
    }
}

save_stage 11_eco 1
report_stage 11_eco
