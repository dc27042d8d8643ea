source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] $block spares.tcl]

# The release 1.1 layout of this outline with groups of spare cells in its free sites. The result stands in for
# the routed stage, so the ECO round and the final stage of the flow follow it unchanged.
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

set chip [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/eco_spares.rpt w]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# registers of the function by unit
# A unit is known by the first part of its registers' hierarchical names.
set registers {}
set members [dict create]
foreach {unit prefixes count} $spare_units {
    dict set members $unit {}
    foreach prefix $prefixes {
        set unit_of($prefix) $unit
    }
}
foreach inst [$chip getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spares: the start layout already holds spare [$inst getName]"
    }
    set point [centre $inst]
    lappend registers $point
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^.]+)\.} $plain -> first] && [info exists unit_of($first)]} {
        dict lappend members $unit_of($first) $point
    }
}

# group sites
# Each unit's groups cover its registers with the least greatest distance: the first site is the register nearest
# their mean, each next one the register farthest from every site so far, and then each site moves to the centre
# of the registers nearest it, until no site moves. Distances are Manhattan. A site is always one of the unit's
# registers, so that it lies among the unit's cells and never on a memory or in a channel.
proc nearest {point sites} {
    set best 0
    set best_distance {}
    set index 0
    foreach site $sites {
        set d [manhattan $point $site]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# The point with the least greatest Manhattan distance to a set lies at the middle of its extent along both
# diagonals.
proc minimax_centre {points} {
    set sums [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
    set differences [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
    set u [expr {([tcl::mathfunc::max {*}$sums] + [tcl::mathfunc::min {*}$sums]) / 2.0}]
    set v [expr {([tcl::mathfunc::max {*}$differences] + [tcl::mathfunc::min {*}$differences]) / 2.0}]
    list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]
}

proc group_sites {points count} {
    set sites [list [lindex $points [nearest [mean $points] $points]]]
    while {[llength $sites] < $count} {
        set far ""
        set far_distance -1
        foreach point $points {
            set d [manhattan $point [lindex $sites [nearest $point $sites]]]
            if {$d > $far_distance} {
                set far $point
                set far_distance $d
            }
        }
        lappend sites $far
    }
    for {set round 0} {$round < 100} {incr round} {
        set clusters [lrepeat $count {}]
        foreach point $points {
            set index [nearest $point $sites]
            lset clusters $index [concat [lindex $clusters $index] [list $point]]
        }
        set moved [lmap cluster $clusters site $sites {
            if {[llength $cluster]} {
                lindex $cluster [nearest [minimax_centre $cluster] $cluster]
            } else {
                set site
            }
        }]
        if {$moved eq $sites} {
            break
        }
        set sites $moved
    }
    lmap cluster $clusters site $sites {
        list $site [llength $cluster] [tcl::mathfunc::max 0 {*}[lmap point $cluster { manhattan $point $site }]]
    }
}

set groups {}
foreach {unit prefixes count} $spare_units {
    if {[llength [dict get $members $unit]] < $count} {
        error "spares: unit $unit has [llength [dict get $members $unit]] registers for $count groups"
    }
    foreach entry [group_sites [dict get $members $unit] $count] {
        lassign $entry site size farthest
        set group [format "%sg%02d" $spare_prefix [llength $groups]]
        lappend groups [list $group $unit $site $size $farthest]
    }
}

# reach of the plan
# For every register of the function, the distance to the nearest and to the second nearest group site.
proc reach {points sites} {
    set worst {0 0}
    foreach point $points {
        set distances [lsort -real [lmap site $sites { manhattan $point $site }]]
        lassign $distances first second
        set worst [list [expr {max([lindex $worst 0], $first)}] [expr {max([lindex $worst 1], $second)}]]
    }
    return $worst
}

puts $report "group  unit            site (um)            registers  farthest (um)"
foreach entry $groups {
    lassign $entry group unit site size farthest
    puts $report [format "%-6s %-15s %8.1f %8.1f   %6d   %6.0f" [string range $group [string length $spare_prefix] end] \
        $unit {*}$site $size $farthest]
}
lassign [reach $registers [lmap entry $groups { lindex $entry 2 }]] first second
puts $report [format "plan reach over %d registers: nearest site %.0f um, second nearest %.0f um" \
    [llength $registers] $first $second]
if {[info exists ::env(SPARES_PLAN_ONLY)]} {
    close $report
    exit
}

# spare cells
# Every cell of a group starts at the group's site, and the legalizer takes them to the nearest free sites.
# Fill cells give way and are placed again afterwards. Spares are kept from later repairs.
remove_fillers
global_route -start_incremental

proc short_name {master} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {} name
    return $name
}

set start_cells [dict create]
foreach inst [$chip getInsts] {
    dict set start_cells [$inst getName] 1
}

proc add_cell {master name site} {
    global chip db dbu
    set inst [odb::dbInst_create $chip [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: can't add $name"
    }
    $inst setLocation [expr {round([lindex $site 0] * $dbu)}] [expr {round([lindex $site 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

set spare_cells [dict create]
set tie_cells [dict create]
foreach entry $groups {
    lassign $entry group unit site size
    set inputs 0
    foreach {master count} $spare_group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [add_cell $master ${group}_[short_name $master]_$index $site]
            dict lappend spare_cells $group $inst
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    incr inputs
                }
            }
        }
    }
    set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set index 0} {$index < $ties} {incr index} {
        dict lappend tie_cells $group [add_cell $spare_tie ${group}_[short_name $spare_tie]_$index $site]
    }
}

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

# tie nets
# The group's inputs are taken in order of place and dealt to its ties, also in order of place, eight to a tie.
proc by_place {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
}

set tie_nets 0
dict for {group cells} $spare_cells {
    set pins {}
    foreach inst [lsort -command by_place $cells] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend pins $iterm
            }
        }
    }
    set index 0
    foreach tie [lsort -command by_place [dict get $tie_cells $group]] {
        set net [odb::dbNet_create $chip ${group}_tie_$index]
        $net setDoNotTouch 1
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        incr index
        incr tie_nets
    }
    if {[llength $pins] > $index * $spare_tie_loads} {
        error "spares: group $group has [llength $pins] inputs for $index ties"
    }
}
global_connect

# placed groups
puts $report "\ngroup  cells  ties  spread (um)  mean distance from site (um)"
set added 0
foreach entry $groups {
    lassign $entry group unit site size
    set cells [concat [dict get $spare_cells $group] [dict get $tie_cells $group]]
    set xs [lmap inst $cells { lindex [centre $inst] 0 }]
    set ys [lmap inst $cells { lindex [centre $inst] 1 }]
    set distance [expr {[tcl::mathop::+ {*}[lmap inst $cells { manhattan [centre $inst] $site }]] / [llength $cells]}]
    puts $report [format "%-6s %5d %5d  %5.1f x %5.1f  %6.1f" [string range $group [string length $spare_prefix] end] \
        [llength [dict get $spare_cells $group]] [llength [dict get $tie_cells $group]] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $distance]
    incr added [llength $cells]
}
set flops {}
foreach entry $groups {
    foreach inst [dict get $spare_cells [lindex $entry 0]] {
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend flops [centre $inst]
        }
    }
}
lassign [reach $registers $flops] first second
puts $report [format "placed reach over %d registers: nearest spare flop %.0f um" [llength $registers] $first]
puts $report "cells added: $added, tie nets: $tie_nets"

# routing
# Only the tie nets have no wires, so the router lays them alone.
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_spares_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

save_stage 10_route 1
report_stage 10_route
