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

# free sites
# A site is free where a row lies and no cell, memory or placement blockage does.

set rows [$chip getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set row_count [expr {([tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]] - $y0) / $row_height}]
set site_count [expr {([tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]] - $x0) / $site_width}]

for {set r 0} {$r < $row_count} {incr r} {
    set taken($r) [lrepeat $site_count 1]
}
foreach row $rows {
    set box [$row getBBox]
    set r [expr {([$box yMin] - $y0) / $row_height}]
    set row_orient($r) [$row getOrient]
    set first [expr {([$box xMin] - $x0) / $site_width}]
    set last [expr {([$box xMax] - $x0) / $site_width - 1}]
    set taken($r) [lreplace $taken($r) $first $last {*}[lrepeat [expr {$last - $first + 1}] 0]]
}

proc take {box} {
    global x0 y0 site_width row_height row_count site_count taken
    set first_row [expr {max(0, ([$box yMin] - $y0) / $row_height)}]
    set last_row [expr {min($row_count - 1, ([$box yMax] - $y0 - 1) / $row_height)}]
    set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
    set last [expr {min($site_count - 1, ([$box xMax] - $x0 - 1) / $site_width)}]
    if {$last < $first} {
        return
    }
    for {set r $first_row} {$r <= $last_row} {incr r} {
        set taken($r) [lreplace $taken($r) $first $last {*}[lrepeat [expr {$last - $first + 1}] 1]]
    }
}

foreach inst [$chip getInsts] {
    take [$inst getBBox]
}
foreach blockage [$chip getBlockages] {
    take [$blockage getBBox]
}

# wires in the way
# The Metal2 wires and the vias of Via1 and Via2 of the routed nets, by row. A spare pin that is joined later
# must not lie under one of them, or the router moves that net's wire aside to reach the pin.
set clearance [expr {round(0.5 * $dbu)}]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$chip getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            if {![string match {Via[12]*} [[$shape getTechVia] getName]]} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set first_row [expr {max(0, ([$shape yMin] - $clearance - $y0) / $row_height)}]
        set last_row [expr {min($row_count - 1, ([$shape yMax] + $clearance - $y0) / $row_height)}]
        for {set r $first_row} {$r <= $last_row} {incr r} {
            lappend wires($r) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# spare cells
# Each group's cells, largest first, take the free places nearest the group's site whose joined pins lie clear
# of the wires. Spares are kept from later repairs.
proc short_name {master} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {} name
    return $name
}

proc joined_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" || [string match sg13g2_tielo [[$inst getMaster] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc fits {inst r site} {
    global x0 y0 site_width row_height taken row_orient wires clearance
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    if {$site + $width > [llength $taken($r)] || [lsearch -exact [lrange $taken($r) $site [expr {$site + $width - 1}]] 1] >= 0} {
        return 0
    }
    $inst setOrient $row_orient($r)
    $inst setLocation [expr {$x0 + $site * $site_width}] [expr {$y0 + $r * $row_height}]
    if {![info exists wires($r)]} {
        return 1
    }
    foreach iterm [joined_pins $inst] {
        set box [$iterm getBBox]
        set left [expr {[$box xMin] - $clearance}]
        set right [expr {[$box xMax] + $clearance}]
        set bottom [expr {$y0 + $r * $row_height - $clearance}]
        set top [expr {$y0 + ($r + 1) * $row_height + $clearance}]
        foreach wire $wires($r) {
            lassign $wire wx0 wy0 wx1 wy1
            if {$wx0 < $right && $wx1 > $left && $wy0 < $top && $wy1 > $bottom} {
                return 0
            }
        }
    }
    return 1
}

# Places are tried in order of distance from the site, within 60 rows and 600 sites of it. A cell that finds no
# place with clear pins there takes the nearest free place, and the router then moves the wires in the way.
set search_rows 60
set search_sites 600
proc places_near {site_point} {
    global x0 y0 site_width row_height row_count site_count dbu search_rows search_sites taken
    set r0 [expr {int(round(([lindex $site_point 1] * $dbu - $y0) / $row_height - 0.5))}]
    set s0 [expr {int(round(([lindex $site_point 0] * $dbu - $x0) / $site_width))}]
    set candidates {}
    for {set dr -$search_rows} {$dr <= $search_rows} {incr dr} {
        set r [expr {$r0 + $dr}]
        if {$r < 0 || $r >= $row_count} {
            continue
        }
        for {set ds -$search_sites} {$ds <= $search_sites} {incr ds} {
            set s [expr {$s0 + $ds}]
            if {$s < 0 || $s >= $site_count || [lindex $taken($r) $s]} {
                continue
            }
            lappend candidates [list [expr {abs($dr) * $row_height + abs($ds) * $site_width}] $r $s]
        }
    }
    lsort -integer -index 0 $candidates
}

set blocked_pins 0
proc place_near {inst candidates} {
    global blocked_pins site_width taken wires
    foreach candidate $candidates {
        lassign $candidate d r s
        if {[fits $inst $r $s]} {
            $inst setPlacementStatus PLACED
            take [$inst getBBox]
            return
        }
    }
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    foreach candidate $candidates {
        lassign $candidate d r s
        if {$s + $width <= [llength $taken($r)]
                && [lsearch -exact [lrange $taken($r) $s [expr {$s + $width - 1}]] 1] < 0} {
            fits $inst $r $s
            $inst setPlacementStatus PLACED
            take [$inst getBBox]
            incr blocked_pins
            return
        }
    }
    error "spares: no free place for [$inst getName]"
}

set start_cells [dict create]
foreach inst [$chip getInsts] {
    dict set start_cells [$inst getName] 1
}

proc add_cell {master name} {
    global chip db
    set inst [odb::dbInst_create $chip [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: can't add $name"
    }
    return $inst
}

set spare_cells [dict create]
set tie_cells [dict create]
foreach entry $groups {
    lassign $entry group unit site size
    set inputs 0
    set cells {}
    foreach {master count} $spare_group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [add_cell $master ${group}_[short_name $master]_$index]
            dict lappend spare_cells $group $inst
            lappend cells $inst
            incr inputs [llength [joined_pins $inst]]
        }
    }
    set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set index 0} {$index < $ties} {incr index} {
        set inst [add_cell $spare_tie ${group}_[short_name $spare_tie]_$index]
        dict lappend tie_cells $group $inst
        lappend cells $inst
    }
    set candidates [places_near $site]
    foreach inst [lsort -command {apply {{a b} {
            expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        place_near $inst $candidates
    }
}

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
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
        incr tie_nets
    }
    if {[llength $pins] > $index * $spare_tie_loads} {
        error "spares: group $group has [llength $pins] inputs for $index ties"
    }
}
global_connect
dict for {group cells} $spare_cells {
    foreach inst [concat $cells [dict get $tie_cells $group]] {
        $inst setDoNotTouch 1
    }
}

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
puts $report "cells added: $added, tie nets: $tie_nets, cells without a place with clear pins: $blocked_pins"

