source [file join [file dirname [info script]] lib.tcl]

# The start layout (release 1.0's for release 1.1, release 4.0's for release 4.1), with the edits that
# scripts/eco_cones.py derived from its netlist and the synthesized new RTL. The result stands in for the routed
# stage, so the ECO round and the final stage of the flow follow it unchanged.
# Port budgets count from the mean clock arrival of the built tree, as in the flow's ECO round.
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
source $::env(ECO_EDITS)

set chip [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_loads $leaf_cluster
set report [open $build/reports/eco_schedule.rpt w]

# start state
# Masters and places of every cell, and the pins of every net, so that the stage can tell what it changed.
set start_cells [dict create]
foreach inst [$chip getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [dict create]
foreach net [$chip getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
}

remove_fillers
global_route -start_incremental

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# The nets that carry one signal: the net itself and every net behind a chain of buffers or of inverter pairs.
proc signal_tree {net} {
    set tree [list $net]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            set polarity [expr {$inverted ^ $flip}]
            lappend queue $next $polarity
            if {!$polarity} {
                lappend tree $next
            }
        }
    }
    return $tree
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# The net of a reference from the edits. A signal that the layout already buffers is taken from the branch of
# its buffer tree whose driver lies nearest the load, while that branch has room.
proc reference_net {reference {near {}}} {
    global chip max_loads
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$chip findNet $name]
        }
        port {
            set net [[$chip findBTerm $name] getNet]
        }
        pin {
            set inst [$chip findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
        }
        default {
            error "eco: reference $reference"
        }
    }
    if {$near eq ""} {
        return $net
    }
    lassign $near x y
    set best $net
    set best_distance {}
    foreach candidate [signal_tree $net] {
        set driver [driver_inst $candidate]
        if {$driver eq "NULL" || [loads $candidate] >= $max_loads} {
            continue
        }
        set d [distance $driver $x $y]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

# new gates and registers
# Each output gets a net of the gate's name. Registers take their scan twin and keep their synthesized name.
set new_cells {}
set new_registers {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $chip [$db findMaster $master] $name]
    lappend new_cells $inst
    odb::dbNet_create $chip [string map {cell net} $name]
}
foreach register $eco_registers {
    lassign $register name master clock pins
    set inst [odb::dbInst_create $chip [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    lappend new_registers $inst
    set net_name [string map {[ \\[ ] \\]} [regsub {\$_DFF.*$} $name {}]]
    [$inst findITerm Q] connect [odb::dbNet_create $chip $net_name]
}

# Pins are joined once every output exists. Inputs from the existing layout are joined after placement, from
# the branch nearest the cell.
set later {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [$chip findInst $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "net"} {
            [$inst findITerm $pin] connect [$chip findNet [lindex $reference 1]]
        } else {
            lappend later $inst $pin $reference
        }
    }
}
foreach register $eco_registers {
    lassign $register name master clock pins
    set inst [$chip findInst $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "net"} {
            [$inst findITerm $pin] connect [$chip findNet [lindex $reference 1]]
        } else {
            lappend later $inst $pin $reference
        }
    }
}

# rebuilt register inputs
set rewired {}
foreach edit $eco_rewire {
    lassign $edit name pin reference
    set inst [$chip findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend rewired $old
    if {[lindex $reference 0] eq "net"} {
        $iterm connect [$chip findNet [lindex $reference 1]]
    } else {
        lappend later $inst $pin $reference
    }
}

# initial places
# Each new cell starts at the mean place of the existing cells on its nets, refined a few times over the new
# cells, so that a cone sits between its sources and its register.
proc linked_places {inst places} {
    global later
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[dict exists $places [$cell getName]]} {
                lappend points [dict get $places [$cell getName]]
            } elseif {[$cell isPlaced]} {
                lappend points [$cell getLocation]
            }
        }
    }
    foreach {cell pin reference} $later {
        if {$cell eq $inst && [lindex $reference 0] eq "pin"} {
            set source [[ord::get_db_block] findInst [lindex $reference 1]]
            if {$source ne "NULL" && [$source isPlaced]} {
                lappend points [$source getLocation]
            }
        }
    }
    return $points
}

set places [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set points [linked_places $inst $places]
        if {[llength $points] == 0} {
            continue
        }
        set sx 0
        set sy 0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set places [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} {
        error "eco: no place for [$inst getName]"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# legal places
# Every start cell is locked, so only the new cells move.
proc legalize {} {
    global chip start_cells
    set locked {}
    foreach inst [$chip getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# inputs from the existing layout
foreach {inst pin reference} $later {
    set net [reference_net $reference [$inst getLocation]]
    [$inst findITerm $pin] connect $net
}

# dead logic
# A rebuilt input leaves its old cone without loads. Cells that drive nothing are removed back to the registers,
# memories and ports.
proc is_logic {inst} {
    set master [[$inst getMaster] getName]
    expr {![string match sg13g2_*df* $master] && ![string match sg13g2_*lgcp* $master]
        && ![string match RM_* $master] && ![string match sg13g2_tie* $master]
        && [[$inst getMaster] getType] eq "CORE"}
}

set removed {}
set queue [lmap net $rewired {$net getName}]
while {[llength $queue]} {
    set net [$chip findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [is_logic $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
    puts $report "  $name"
}

# clocks of the new registers
# Each new register joins the nearest leaf net of its own clock gate that has room. A register with none
# within reach gets a leaf buffer of its own, a twin of the nearest leaf buffer of that gate on the same
# parent net.
proc clock_root {net} {
    global clock_roots
    set start $net
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    set root ""
    while {$net ne "NULL"} {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            set root [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set clock_roots($start) $root
    return $root
}

set leaves {}
foreach inst [$chip getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [lsearch -exact $new_registers $inst] < 0
            && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set net [$clock getNet]
        if {![info exists seen($net)]} {
            set seen($net) 1
            lappend leaves $net
        }
    }
}

set clock_buffers {}
set reach [expr {100 * $dbu}]
foreach register $eco_registers {
    lassign $register name master clock pins
    set inst [$chip findInst $name]
    set root [lindex $clock 1]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance {}
    foreach net $leaves {
        if {[clock_root $net] ne $root || [loads $net] >= $max_loads} {
            continue
        }
        set d [distance [driver_inst $net] $x $y]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        set twin ""
        set twin_distance {}
        foreach net $leaves {
            set driver [driver_inst $net]
            if {[clock_root $net] ne $root || ![is_buffer $driver]} {
                continue
            }
            set parent [[$driver findITerm A] getNet]
            if {[loads $parent] >= $max_loads} {
                continue
            }
            set d [distance $driver $x $y]
            if {$twin_distance eq "" || $d < $twin_distance} {
                set twin $driver
                set twin_distance $d
            }
        }
        if {$twin eq ""} {
            error "eco: no leaf buffer of $root with room on its parent net"
        }
        set buffer_name "eco_clock_buffer_[llength $clock_buffers]"
        set buffer [odb::dbInst_create $chip [$twin getMaster] $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$twin findITerm A] getNet]
        set best [odb::dbNet_create $chip "${buffer_name}_net"]
        [$buffer findITerm X] connect $best
        $best setSigType CLOCK
        lappend leaves $best
        set clock_roots($best) $root
        lappend clock_buffers $buffer
        lappend new_cells $buffer
    }
    [$inst findITerm CLK] connect $best
}
puts $report "leaf buffers added: [llength $clock_buffers]"
legalize

# scan
# New registers join the chain of their clock next to the nearest register of that clock, in order of place.
# The chain's report gains their count, so the shift check walks the longer chains.
set chain_report [open $::env(ECO_CHAINS) r]
set chains [split [string trim [read $chain_report]] "\n"]
close $chain_report
set domain_of [dict create]
foreach register $eco_registers {
    lassign $register name master clock pins
    set inst [$chip findInst $name]
    set port [clock_root [[$inst findITerm CLK] getNet]]
    while {![string match clk* $port]} {
        set gate [$chip findInst $port]
        set port [clock_root [[$gate findITerm CLK] getNet]]
    }
    dict lappend domain_of $port $inst
}

proc chain_of {inst chains} {
    global chip
    # walk forward along the scan inputs to the chain's last register, which the report names
    set current $inst
    for {set step 0} {$step < 2000} {incr step} {
        set next ""
        foreach net [signal_tree [[$current findITerm Q] getNet]] {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set current $next
    }
    set ::chain_last $current
    set last [$current getName]
    foreach line $chains {
        if {[string map {\\ {}} [lindex [split $line] 4]] eq [string map {\\ {}} $last]} {
            return [lindex $line 0]
        }
    }
    return ""
}

set lengths [dict create]
dict for {port group} $domain_of {
    set sx 0
    set sy 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]

    # the nearest old register of this clock whose scan output feeds another register
    set anchor ""
    set anchor_distance {}
    foreach inst [$chip getInsts] {
        if {[lsearch -exact $group $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[lsearch -exact $new_registers $inst] >= 0} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set root [clock_root $clock]
        while {![string match clk* $root]} {
            set root [clock_root [[[$chip findInst $root] findITerm CLK] getNet]]
        }
        if {$root ne $port} {
            continue
        }
        set successor ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set successor $iterm
            }
        }
        if {$successor eq ""} {
            continue
        }
        set d [distance $inst $cx $cy]
        if {$anchor_distance eq "" || $d < $anchor_distance} {
            set anchor $inst
            set anchor_distance $d
            set anchor_successor $successor
        }
    }
    if {$anchor eq ""} {
        error "eco: no chain register on $port"
    }
    set chain [chain_of $anchor $chains]
    if {$chain eq ""} {
        set loads_seen {}
        foreach net [signal_tree [[$::chain_last findITerm Q] getNet]] {
            foreach iterm [$net getITerms] {
                lappend loads_seen "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        error "eco: [$anchor getName] is on no reported chain, walk ended at [$::chain_last getName]: $loads_seen"
    }

    # in order along x from the anchor
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $group]
    set previous [[$anchor findITerm Q] getNet]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $anchor_successor disconnect
    $anchor_successor connect $previous
    dict incr lengths $chain [llength $group]
    puts $report "chain $chain ($port): [llength $group] registers after [$anchor getName]"

    # scan enable from the nearest branch of its tree
    foreach inst $group {
        set enable [[$anchor findITerm SCE] getNet]
        [$inst findITerm SCE] connect [reference_net [list net [$enable getName]] [$inst getLocation]]
    }
}

set chain_file [open $build/reports/6_scan_chains.rpt w]
foreach line $chains {
    lassign [split $line] chain clock length
    if {[dict exists $lengths $chain]} {
        set length [expr {$length + [dict get $lengths $chain]}]
        regsub {^(\S+ \S+ )\d+} $line "\\1$length" line
    }
    puts $chain_file $line
}
close $chain_file

# fanout of the new nets
# The start layout's parasitics stand for every unchanged net, so the repair finds only the new nets' fanout and
# load. Timing is repaired afterwards on the extracted routes, by the flow's ECO round.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
repair_design
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        dict unset start_cells $name
    }
}
legalize
global_connect

# routing
# Wires of the nets whose pins changed, or whose cells moved, since a snapshot are removed, so that the router
# lays them anew.
proc snapshot {} {
    global chip
    set cells [dict create]
    foreach inst [$chip getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins [dict create]
    foreach net [$chip getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        }
    }
    return [list $cells $pins]
}

proc route_changed {before} {
    global chip build bottom_layer top_layer fill_cells
    lassign $before cells pins
    set rerouted 0
    foreach net [$chip getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        set moved 0
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {![dict exists $cells $cell] || [lindex [dict get $cells $cell] 1] ne [[$iterm getInst] getLocation]} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne $now} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_schedule_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    return $rerouted
}

puts $report "nets routed again: [route_changed [list $start_cells $start_pins]]"

# timing of the new logic
# The new cells were sized by synthesis for wires that the layout does not have, and the sign-off extraction reads
# slow nets of this kind up to 0.5 ns later than the router's. The new cells and nets alone are therefore repaired
# on the extracted routes to a setup margin of 0.6 ns, with every start cell and net held as it is.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_schedule.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_schedule.spef
}
puts [format "new logic routed: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
set held_cells {}
foreach inst [$chip getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$chip getNets] {
    if {![$net isSpecial] && [dict exists $start_pins [$net getName]]
            && [dict get $start_pins [$net getName]] eq [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
set before [snapshot]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.6
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
legalize
puts $report "nets routed again after the repair of the new logic: [route_changed $before]"
check_placement -verbose

set added 0
foreach inst [$chip getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match *FILL* [[$inst getMaster] getName]]
            && ![string match *fill* [[$inst getMaster] getName]]} {
        incr added
    }
}
puts $report "cells added: $added"
close $report

save_stage 10_route 1
report_stage 10_route
