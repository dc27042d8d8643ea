source [file join [file dirname [info script]] lib.tcl]

# The release 1.2 layout of this outline with the release 1.3 change made on its spare cells. The edits come from
# scripts/metal_plan.py. No cell is added, moved or resized, so the fill stays as it is, and only the nets whose
# pins change are routed again. The result stands in for the ECO round, which would repair by sizing.
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
source $::env(METAL_EDITS)

set chip [ord::get_db_block]

# Names from the netlist carry no escapes, while the database escapes the brackets of flattened names.
proc find_object {kind name} {
    global chip
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$chip find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "metal: no [string tolower $kind] $name"
}

proc cell_snapshot {} {
    global chip
    set cells [dict create]
    foreach inst [$chip getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [cell_snapshot]

# edits
global_route -start_incremental
foreach name $metal_spares {
    [find_object Inst $name] setDoNotTouch 0
}
set joined 0
foreach edit $metal_edits {
    switch [lindex $edit 0] {
        net {
            odb::dbNet_create $chip [lindex $edit 1]
        }
        pin {
            lassign $edit - inst_name pin net_name
            set iterm [[find_object Inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "metal: $inst_name has no pin $pin"
            }
            set net [find_object Net $net_name]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch]} {
                    $old setDoNotTouch 0
                }
                $iterm disconnect
            }
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
            }
            $iterm connect $net
            incr joined
        }
        default {
            error "metal: unknown edit $edit"
        }
    }
}
foreach name $metal_spares {
    [find_object Inst $name] setDoNotTouch 1
}
puts "metal: [llength $metal_spares] spares used, $joined pins joined"

if {[info exists ::env(METAL_EDIT_ONLY)]} {
    write_verilog -remove_cells $fill_cells $::env(METAL_EDIT_ONLY)
    exit
}

# routing
# Wires of the nets whose pins changed are removed, so that the router lays them anew.
set rerouted 0
foreach name $metal_touched {
    set wire [[find_object Net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "metal: $rerouted nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_metal_drc.rpt -verbose 1

# antenna margin, by metal bridges as in release 1.2
repair_antennas $antenna_cell -jumper_only -ratio_margin 2
check_antennas

# The change must leave every cell as it was, fill included.
set cells_after [cell_snapshot]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "metal: [dict size $cells_before] cells before the change and [dict size $cells_after] after"
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
        error "metal: cell $name changed"
    }
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/11_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/11_eco.spef
}
puts [format "metal: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
save_stage 11_eco 1
report_stage 11_eco
