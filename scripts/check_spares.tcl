source [file join [file dirname [info script]] .. flow lib.tcl]

set spec_file [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/specification.rst"}]
set db_file [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : ""}]
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set prefix spare_
set shown_per_item 10

# units of the spread table by the first parts of their register names
set unit_parts {
    {symbol buffer}     {u_sample_buffer buffer_macros}
    {history store}     {u_history_store history_banks}
    {mac lanes}         {lanes}
    {sum queue}         {u_sum_queue}
    {tap store}         {u_tap_store u_tap_memory}
    {carrier equalizer} {u_carrier_eq}
    {sequencer}         {u_sequencer}
    {axi registers}     {u_axi_regs}
}

# verdicts
set failures [dict create]
set shown [dict create]

proc fail {item message} {
    global failures shown shown_per_item
    dict lappend failures $item $message
    dict incr shown $item
    if {[dict get $shown $item] <= $shown_per_item} {
        puts "  $item: $message"
    }
}

proc verdict {item text} {
    global failures
    if {[dict exists $failures $item]} {
        set count [llength [dict get $failures $item]]
        puts "$item: FAIL, $count [expr {$count == 1 ? "fault" : "faults"}], $text"
    } else {
        puts "$item: PASS, $text"
    }
}

proc stop {message} {
    puts "spares: FAIL, $message"
    exit 1
}

# specification
proc heading_level {lines i} {
    set title [lindex $lines $i]
    set under [lindex $lines [expr {$i + 1}]]
    if {[string trim $title] eq "" || [string index $title 0] eq " "
            || ![regexp {^([=~^-])\1*$} $under -> char]
            || [string length $under] < [string length [string trimright $title]]} {
        return -1
    }
    lsearch -exact {= - ~ ^} $char
}

proc section {lines path} {
    set from 0
    set to [llength $lines]
    set level -1
    foreach title $path {
        set found -1
        for {set i $from} {$i < $to - 1} {incr i} {
            set at [heading_level $lines $i]
            if {$at > $level && [string trim [lindex $lines $i]] eq $title} {
                set found $i
                set level $at
                break
            }
        }
        if {$found < 0} {
            error "no section \"[join $path { / }]\""
        }
        set from [expr {$found + 2}]
        for {set i $from} {$i < $to - 1} {incr i} {
            set at [heading_level $lines $i]
            if {$at >= 0 && $at <= $level} {
                set to $i
                break
            }
        }
    }
    lrange $lines $from [expr {$to - 1}]
}

# first list-table of a section: header and rows, literals unquoted
proc list_table {body what} {
    set rows {}
    set indent -1
    set inside 0
    foreach line $body {
        if {!$inside} {
            set inside [regexp {^\s*\.\. list-table::} $line]
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        regexp {^ *} $line lead
        set depth [string length $lead]
        if {[regexp {^( *)\* -(.*)$} $line -> lead text]} {
            if {$indent >= 0 && [string length $lead] != $indent} {
                error "uneven rows in the $what table"
            }
            set indent [string length $lead]
            lappend rows [list [string trim $text]]
        } elseif {$indent < 0} {
            if {![regexp {^\s+:[a-z-]+:} $line]} {
                error "no rows in the $what table"
            }
        } elseif {$depth <= $indent} {
            break
        } elseif {$depth == $indent + 2 && [regexp {^ *-(.*)$} $line -> text]} {
            lset rows end [concat [lindex $rows end] [list [string trim $text]]]
        } else {
            lset rows end end "[lindex $rows end end] [string trim $line]"
        }
    }
    if {[llength $rows] < 2} {
        error "no $what table"
    }
    set width [llength [lindex $rows 0]]
    set rows [lmap row $rows {
        if {[llength $row] != $width} {
            error "a row of the $what table has [llength $row] cells, not $width"
        }
        lmap cell $row { string map {`` {}} $cell }
    }]
    return $rows
}

proc column {table name what} {
    set index [lsearch -exact [lindex $table 0] $name]
    if {$index < 0} {
        error "no column \"$name\" in the $what table"
    }
    return $index
}

proc planned {table pattern what} {
    set found {}
    foreach row [lrange $table 1 end] {
        if {[string match $pattern [lindex $row 0]]} {
            lappend found [lindex $row 1]
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] rows \"$pattern\" in the $what table"
    }
    lindex $found 0
}

proc leading_count {text what} {
    if {![regexp {^(\d{1,3}(?:,\d{3})*)\M} $text -> number]} {
        error "no count in \"$text\" ($what)"
    }
    scan [string map {, {}} $number] %d value
    return $value
}

proc short_name {master} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {} name
    return $name
}

proc read_spec {file} {
    global spec
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    # group
    set body [section $lines {{Spare cells} Group}]
    set table [list_table $body group]
    set cell_column [column $table Cell group]
    set count_column [column $table {Per group} group]
    set input_column [column $table Inputs group]
    set spec(group) {}
    set spec(ties) 0
    set spec(spares) 0
    set spec(inputs) 0
    foreach row [lrange $table 1 end] {
        set cell [lindex $row $cell_column]
        set count [lindex $row $count_column]
        set inputs [lindex $row $input_column]
        if {![regexp {^sg13g2_\w+$} $cell] || ![string is digit -strict $count] || ![string is digit -strict $inputs]} {
            error "group table row \"[join $row { | }]\""
        }
        if {[dict exists $spec(group) $cell]} {
            error "$cell twice in the group table"
        }
        dict set spec(group) $cell $count
        if {$cell eq "sg13g2_tielo"} {
            set spec(ties) $count
        } else {
            incr spec(spares) $count
            incr spec(inputs) $inputs
        }
    }
    if {$spec(ties) == 0 || $spec(spares) == 0} {
        error "no tie-low row or no spare rows in the group table"
    }
    if {![regexp {A tie drives at most (\d+) pins} [join $body " "] -> spec(tie_loads)]} {
        error "no tie fanout (\"A tie drives at most N pins\") in section Group"
    }

    # count and reach
    set table [list_table [section $lines {{Spare cells} {Count and reach}}] {count and reach}]
    set what {count and reach}
    set spec(groups) [leading_count [planned $table Groups $what] Groups]
    set spec(spare_total) [leading_count [planned $table {Spare cells*} $what] {Spare cells}]
    set spec(tie_total) [leading_count [planned $table {Tie cells*} $what] {Tie cells}]
    set spec(cell_total) [leading_count [planned $table {Cells added} $what] {Cells added}]
    set spec(tie_nets) [leading_count [planned $table {Tie nets} $what] {Tie nets}]
    set bound [planned $table {Reach bound} $what]
    if {![regexp {^([0-9]+(?:\.[0-9]+)?) um\M} $bound -> spec(reach)]} {
        error "no distance in the reach bound \"$bound\""
    }
    if {$spec(groups) < 1 || $spec(groups) > 100} {
        error "$spec(groups) groups"
    }

    # spread
    set table [list_table [section $lines {{Spare cells} Spread}] spread]
    set unit_column [column $table Unit spread]
    set groups_column [column $table Groups spread]
    set spec(units) {}
    set spec(unit_total) ""
    foreach row [lrange $table 1 end] {
        set unit [string tolower [regsub { *\(.*$} [lindex $row $unit_column] {}]]
        set groups [leading_count [lindex $row $groups_column] "groups of [lindex $row $unit_column]"]
        if {$unit eq "total"} {
            set spec(unit_total) $groups
        } else {
            dict set spec(units) $unit $groups
        }
    }
    if {$spec(unit_total) eq ""} {
        error "no total row in the spread table"
    }
}

# database
proc plain {name} {
    string map {\\ {}} $name
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc supply {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc other_pins {net iterm} {
    expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

proc driver_master {net} {
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            return [[[$other getInst] getMaster] getName]
        }
    }
    return ""
}

proc is_spare {inst} {
    string match ${::prefix}* [$inst getName]
}

proc run {} {
    global spec spec_file db_file used_file prefix unit_parts dbu failures

    # spec
    if {[catch {read_spec $spec_file} message]} {
        puts "spec: FAIL, $spec_file: $message"
        stop "the specification can't be read: $message"
    }
    if {$spec(spare_total) != $spec(groups) * $spec(spares) || $spec(tie_total) != $spec(groups) * $spec(ties)
            || $spec(cell_total) != $spec(spare_total) + $spec(tie_total) || $spec(unit_total) != $spec(groups)
            || [tcl::mathop::+ {*}[dict values $spec(units)]] != $spec(groups)} {
        puts "spec: FAIL, $spec_file disagrees with itself: $spec(groups) groups of $spec(spares) spares and\
            $spec(ties) ties, totals $spec(spare_total), $spec(tie_total) and $spec(cell_total), spread\
            [tcl::mathop::+ {*}[dict values $spec(units)]] of $spec(unit_total) groups"
        stop "the specification's figures disagree"
    }
    foreach unit [dict keys $spec(units)] {
        if {![dict exists $unit_parts $unit]} {
            puts "spec: FAIL, unit \"$unit\" of the spread table has no register names here"
            stop "unit \"$unit\" unknown"
        }
    }
    set mix [join [lmap {cell count} $spec(group) { string cat [regsub {^sg13g2_} $cell {}] " " $count }] ", "]
    puts "spec: PASS, $spec(groups) groups of $spec(spares) spares and $spec(ties) ties ($mix), $spec(inputs) inputs\
        a group, a tie to at most $spec(tie_loads) pins, $spec(tie_nets) tie nets, reach bound $spec(reach) um,\
        [dict size $spec(units)] units"

    # layout
    if {$db_file eq "" || ![file exists $db_file]} {
        stop "no database \"$db_file\" (SPARES_DB)"
    }
    read_views
    read_db $db_file
    if {[info exists ::env(SPARES_FAULT)] && $::env(SPARES_FAULT) ne ""} {
        if {[catch {uplevel #0 [list source $::env(SPARES_FAULT)]} message]} {
            stop "fault $::env(SPARES_FAULT) did not load: $message"
        }
        puts "fault: loaded $::env(SPARES_FAULT)"
    }
    set chip [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set spares {}
    set registers {}
    foreach inst [$chip getInsts] {
        set master [$inst getMaster]
        if {![info exists master_name($master)]} {
            set master_name($master) [$master getName]
        }
        set name $master_name($master)
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            continue
        }
        if {[is_spare $inst]} {
            lappend spares [list $inst $name]
        } elseif {[string match sg13g2_*df* $name]} {
            lappend registers $inst
        }
    }

    # Spares that a later change put to use are named by its edits, are counted apart and must each drive a
    # function net. Every other check below judges the spares that are left.
    set used [dict create]
    if {$used_file ne ""} {
        if {[catch {namespace eval ::used [list source $used_file]} message] || ![info exists ::used::metal_spares]} {
            stop "no list of used spares in $used_file"
        }
    }
    if {[info exists ::used::metal_spares]} {
        foreach name $::used::metal_spares {
            dict set used $name 1
        }
    }
    set item used
    set left {}
    set used_found 0
    foreach entry $spares {
        lassign $entry inst master
        if {![dict exists $used [$inst getName]]} {
            lappend left $entry
            continue
        }
        incr used_found
        set drives 0
        foreach iterm [$inst getITerms] {
            if {![supply $iterm] && [[$iterm getMTerm] getIoType] ne "INPUT" && [$iterm getNet] ne "NULL"} {
                incr drives [other_pins [$iterm getNet] $iterm]
            }
        }
        if {!$drives} {
            fail $item "[plain [$inst getName]] is listed as used but drives nothing"
        }
    }
    if {$used_found != [dict size $used]} {
        fail $item "[dict size $used] spares listed as used, [expr {[dict size $used] - $used_found}] of them missing"
    }
    verdict $item "$used_found spares in use, [llength $left] left"

    # count
    set item count
    set found [dict create]
    set group_of [dict create]
    set spare_count 0
    set tie_count 0
    foreach entry $spares {
        lassign $entry inst master
        set name [$inst getName]
        if {![regexp "^${prefix}g(\\d\\d)_(.+)_(\\d+)\$" $name -> number short index]} {
            fail $item "$name is not named ${prefix}gNN_<cell>_<index>"
            continue
        }
        scan $number %d group
        if {$group >= $spec(groups)} {
            fail $item "$name is in group $number, past the spec's $spec(groups) groups"
            continue
        }
        if {$short ne [short_name $master]} {
            fail $item "$name is a $master"
        }
        if {![dict exists $spec(group) $master]} {
            fail $item "$name is a $master, not a cell of the group"
        }
        if {![$inst isPlaced]} {
            fail $item "$name is not placed"
        }
        dict set group_of $inst g$number
        dict lappend found g$number $master $index
        if {$master eq "sg13g2_tielo"} {
            incr tie_count
        } else {
            incr spare_count
        }
    }
    for {set group 0} {$group < $spec(groups)} {incr group} {
        set key [format g%02d $group]
        if {![dict exists $found $key]} {
            fail $item "group $key is missing"
            continue
        }
        set indices [dict create]
        foreach {master index} [dict get $found $key] {
            dict lappend indices $master $index
        }
        dict for {master count} $spec(group) {
            set have [expr {[dict exists $indices $master] ? [dict get $indices $master] : {}}]
            if {[llength $have] != $count} {
                fail $item "group $key has [llength $have] [short_name $master], the spec $count"
            } elseif {[lsort -integer $have] ne [lsearch -all [lrepeat $count x] x]} {
                fail $item "group $key numbers its [short_name $master] cells [lsort -integer $have]"
            }
        }
    }
    if {$spare_count != $spec(spare_total) || $tie_count != $spec(tie_total)} {
        fail $item "$spare_count spares and $tie_count ties, the spec $spec(spare_total) and $spec(tie_total)"
    }
    verdict $item "[dict size $found] groups, $spare_count spares and $tie_count ties, [expr {$spare_count + $tie_count}]\
        cells (spec $spec(groups) groups, $spec(spare_total) + $spec(tie_total) = $spec(cell_total))"

    # inputs
    # An input of a used spare counts for its group, on a tie or joined to the function.
    set item inputs
    set inputs 0
    set tied [dict create]
    foreach entry $spares {
        lassign $entry inst master
        set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "?"}]
        set in_use [dict exists $used [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[supply $iterm] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {$in_use && [$iterm getNet] ne "NULL" && [driver_master [$iterm getNet]] ne "sg13g2_tielo"} {
                dict incr tied $group
                continue
            }
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail $item "[pin_name $iterm] is not connected"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] in {OUTPUT INOUT} && ![supply $other]} {
                    lappend drivers $other
                }
            }
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0
                    || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"
                    || [[$driver getMTerm] getName] ne "L_LO" || ![is_spare [$driver getInst]]
                    || ![dict exists $group_of [$driver getInst]]
                    || [dict get $group_of [$driver getInst]] ne $group} {
                set by [join [lmap other $drivers { pin_name $other }] ", "]
                fail $item "[pin_name $iterm] is on [plain [$net getName]], driven by [expr {$by eq "" ? "nothing" : $by}]"
                continue
            }
            dict incr tied $group
        }
    }
    dict for {group count} $tied {
        if {$count != $spec(inputs)} {
            fail $item "group $group has $count tied inputs, the spec $spec(inputs)"
        }
    }
    verdict $item "$inputs spare inputs, [tcl::mathop::+ 0 {*}[dict values $tied]] on a tie-low of their own group\
        (spec $spec(inputs) a group)"

    # ties
    set item ties
    set tie_nets 0
    set most 0
    foreach entry $spares {
        lassign $entry inst master
        if {$master ne "sg13g2_tielo" || ![dict exists $group_of $inst]} {
            continue
        }
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL"} {
            fail $item "[plain [$inst getName]]/L_LO is not connected"
            continue
        }
        set loads 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            incr loads
            set load [$other getInst]
            if {![is_spare $load] || ![dict exists $group_of $load]
                    || [dict get $group_of $load] ne [dict get $group_of $inst]
                    || [[$other getMTerm] getIoType] ne "INPUT"} {
                fail $item "[plain [$net getName]] of [plain [$inst getName]] reaches [pin_name $other]"
            }
        }
        if {[llength [$net getBTerms]]} {
            fail $item "[plain [$net getName]] of [plain [$inst getName]] reaches a port"
        }
        if {$loads > $spec(tie_loads)} {
            fail $item "[plain [$net getName]] has $loads loads, more than $spec(tie_loads)"
        }
        if {$loads > 0} {
            incr tie_nets
        }
        set most [expr {max($most, $loads)}]
    }
    if {$tie_nets > $spec(tie_nets) || (![dict size $used] && $tie_nets != $spec(tie_nets))} {
        fail $item "$tie_nets tie nets with loads, the spec $spec(tie_nets)"
    }
    verdict $item "$tie_nets tie nets (spec $spec(tie_nets)), $most loads at most (spec $spec(tie_loads))"

    # outputs
    set item outputs
    set outputs 0
    set driving 0
    foreach entry $left {
        lassign $entry inst master
        if {$master eq "sg13g2_tielo"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[supply $iterm] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [other_pins $net $iterm] > 0} {
                incr driving
                fail $item "[pin_name $iterm] drives [other_pins $net $iterm] pins on [plain [$net getName]]"
            }
        }
    }
    verdict $item "$outputs outputs of spares and tie-highs, $driving of them connected"

    # clock and scan
    set item clock_scan
    set clock_nets 0
    foreach net [$chip getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
        }
    }
    set on_clock 0
    set flop_outputs 0
    foreach entry $left {
        lassign $entry inst master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [supply $iterm]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                incr on_clock
                fail $item "[pin_name $iterm] is on clock net [plain [$net getName]]"
            }
            if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getIoType] ne "INPUT"
                    && [other_pins $net $iterm] > 0} {
                incr flop_outputs
                fail $item "spare flop output [pin_name $iterm] drives [plain [$net getName]]"
            }
        }
    }
    set touched 0
    foreach inst $registers {
        foreach pin {CLK SCE SCD} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[is_spare [$other getInst]] && ![dict exists $used [[$other getInst] getName]]} {
                    incr touched
                    fail $item "[pin_name $iterm] shares [plain [$net getName]] with [pin_name $other]"
                }
            }
        }
    }
    verdict $item "spare pins on $clock_nets clock nets: $on_clock, CLK, SCE and SCD pins of\
        [llength $registers] function registers beside a spare: $touched, spare flop outputs driving: $flop_outputs"

    # reach
    set item reach
    set flops {}
    foreach entry $left {
        lassign $entry inst master
        if {[string match sg13g2_*df* $master]} {
            lappend flops [list [plain [$inst getName]] {*}[centre $inst]]
        }
    }
    foreach {unit parts} $unit_parts {
        foreach part $parts {
            set unit_of($part) $unit
        }
    }
    set outside 0
    set distances {}
    set unit_distances [dict create]
    if {[llength $flops]} {
        foreach inst $registers {
            lassign [centre $inst] x y
            set best ""
            foreach flop $flops {
                lassign $flop flop_name fx fy
                set d [expr {abs($x - $fx) + abs($y - $fy)}]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set nearest $flop_name
                }
            }
            set name [plain [$inst getName]]
            set reached [list $name $best $nearest]
            lappend distances $reached
            regexp {^([^.]+)} $name -> first
            regsub {\[[^]]*\]$} $first {} first
            if {[info exists unit_of($first)]} {
                dict lappend unit_distances $unit_of($first) $reached
            } else {
                incr outside
            }
        }
    }
    if {![llength $distances]} {
        fail $item "[llength $flops] spare flops and [llength $registers] function registers"
        verdict $item "no distances"
        set worst {"" 0 ""}
    } else {
        set distances [lsort -real -decreasing -index 1 $distances]
        set worst [lindex $distances 0]
        set beyond [beyond $item $distances]
        verdict $item [format "%d of %d registers beyond %s um, worst %s at %.1f um from %s, %d spare flops" \
            $beyond [llength $distances] $spec(reach) {*}$worst [llength $flops]]
    }

    # spread by unit
    dict for {unit groups} $spec(units) {
        set item "unit $unit"
        if {![dict exists $unit_distances $unit]} {
            fail $item "no register of [join [dict get $unit_parts $unit] {, }]"
            verdict $item "planned groups $groups"
            continue
        }
        set reached [lsort -real -decreasing -index 1 [dict get $unit_distances $unit]]
        set beyond [beyond $item $reached 0]
        verdict $item [format "%d of %d registers beyond %s um, planned groups %d, worst %s at %.1f um from %s" \
            $beyond [llength $reached] $spec(reach) $groups {*}[lindex $reached 0]]
    }
    puts "outside the units: $outside registers, in the reach above"

    # result
    if {[dict size $failures]} {
        set first [lmap item [dict keys $failures] { string cat $item ": " [lindex [dict get $failures $item] 0] }]
        stop "$db_file, [join $first {; }]"
    }
    puts [format "spares: PASS, %d groups, %d cells, %d in use, %d inputs on %d tie nets, reach %.1f um of %s um, %s" \
        $spec(groups) [expr {$spare_count + $tie_count}] [dict size $used] $inputs $tie_nets [lindex $worst 1] \
        $spec(reach) $db_file]
}

# registers past the reach bound, farthest first
proc beyond {item reached {listed 1}} {
    global spec shown_per_item
    set count 0
    foreach entry $reached {
        lassign $entry name distance nearest
        if {$distance <= $spec(reach)} {
            break
        }
        if {$listed && $count < $shown_per_item} {
            puts [format "  %s: %s at %.1f um from %s" $item $name $distance $nearest]
        }
        incr count
    }
    if {$count} {
        lassign [lindex $reached 0] name distance nearest
        fail $item [format "%d registers beyond %s um, the farthest %s at %.1f um from %s" $count $spec(reach) \
            $name $distance $nearest]
    }
    return $count
}

if {[catch {run} message]} {
    stop "the check stopped: $message"
}
