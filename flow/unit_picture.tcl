source [file join [file dirname [info script]] lib.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# classes
# Each class is one highlight group of the viewer and takes that group's colour.
set classes {
    buffer    1  "symbol buffer"
    history   2  "history store"
    lanes     4  "MAC lanes"
    queue     8  "sum queue"
    taps      3  "tap store"
    carrier   0  "carrier equalizer"
    sequencer 12 "sequencer"
    axi       7  "AXI registers"
    control   15 "clock gates and reset synchronizers"
    scan      6  "scan enable and mode buffers"
    buffers   11 "clock tree, port and repair buffers"
    logic     13 "logic without a unit name"
}
# The spare cells of a later release are drawn in a class of their own, with their group names.
set spare_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> spare_group]} {
        dict lappend spare_groups $spare_group [$inst getLocation]
    }
}
if {[dict size $spare_groups]} {
    lappend classes spares 14 "spare cells"
}

# The memory test of release 4.0 is drawn in a class of its own, its ports beside the memories included.
if {[llength [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match u_memory_test.* [$inst getName]] ? $inst : [continue]}}]]} {
    lappend classes test 5 "memory test"
}

# Spares that a later change put to use are named by its edits.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    namespace eval ::used [list source $::env(SPARES_USED)]
    foreach name $::used::metal_spares {
        dict set used_spares $name 1
    }
    lappend classes used 5 "spare cells in use"
}

set units {
    u_sample_buffer buffer
    buffer_macros   buffer
    u_history_store history
    history_banks   history
    lanes           lanes
    u_sum_queue     queue
    u_tap_store     taps
    u_tap_memory    taps
    u_carrier_eq    carrier
    u_sequencer     sequencer
    u_axi_regs      axi
    u_memory_test   test
    u_test_buffer   test
    u_test_history  test
    u_test_tap      test
    u_tap_test_port test
}
set repair_prefixes {rebuffer hold fanout load_slew max_cap input output}

proc is_buffer {inst} {
    regexp {_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# scan enable and mode buffers
# Buffers reached from the case ports through buffers alone carry nothing but scan_en or scan_mode.
set scan_cells [dict create]
set frontier {}
foreach port $case_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "no port $port"
    }
    lappend frontier [$term getNet]
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set name [$inst getName]
            if {[$term isInputSignal] && [is_buffer $inst] && ![string match *.* $name]
                    && ![dict exists $scan_cells $name]} {
                dict set scan_cells $name 1
                lappend next {*}[output_nets $inst]
            }
        }
    }
    set frontier $next
}

# The unit is the first part of a hierarchical name. Cells that synthesis or the layout tools named are sorted by
# what they drive and by the prefix that the tool gave them.
proc class_of {inst} {
    global units repair_prefixes scan_cells
    set name [$inst getName]
    if {[string match spare_* $name]} {
        return [expr {[dict exists $::used_spares $name] ? "used" : "spares"}]
    }
    if {[regexp {^[^.]+\.u_test_port\.} $name]} {
        return test
    }
    if {[regexp {^([^.]+?)(\\\[[0-9]+\\\])?\.} $name -> unit]} {
        if {[dict exists $units $unit]} {
            return [dict get $units $unit]
        }
        if {[regexp {^u_[a-z_]+_(gate|reset)$} $unit]} {
            return control
        }
        error "instance $name is in no known unit"
    }
    if {[dict exists $scan_cells $name]} {
        return scan
    }
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return buffers
        }
    }
    foreach prefix $repair_prefixes {
        if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
            return buffers
        }
    }
    if {[regexp {^(_[0-9]+_|remap[0-9]+|eco_cell_[0-9]+)$} $name]} {
        return logic
    }
    error "instance $name is in no known class"
}

set macros {}
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set class_of_cell($name) [class_of $inst]
    } elseif {![regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
        set class_of_cell($name) [class_of $inst]
        dict lappend members $class_of_cell($name) $name
    }
}
foreach {class group text} $classes {
    if {![dict exists $members $class]} {
        dict set members $class {}
    }
    if {![llength [dict get $members $class]]} {
        error "no cells in class $class"
    }
}

# signal net groups
# Repair and port buffers are looked through, so that a net split by buffering counts as one group with all its
# pins and a large fanout stays large.
foreach net [$block getNets] {
    set parent([$net getId]) [$net getId]
}

proc root {id} {
    global parent
    while {$parent($id) != $id} {
        set parent($id) $parent($parent($id))
        set id $parent($id)
    }
    return $id
}

foreach name [dict get $members buffers] {
    set nets {}
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getId]
        }
    }
    if {[llength $nets] == 2} {
        set transparent($name) 1
        set parent([root [lindex $nets 0]]) [root [lindex $nets 1]]
    }
}

# Groups that reach a clock, reset, set or scan enable pin, a scan buffer, a reset or case port, or more than
# max_group_pins pins carry control that joins units and are left out. Scan data pins are dropped on their own
# because the chains cross units.
set max_group_pins 32
set control_pins {CLK RESET_B SET_B SCE}
set control_ports [concat $reset_ports $case_ports]
foreach net [$block getNets] {
    set group [root [$net getId]]
    if {[$net getSigType] ne "SIGNAL"} {
        set excluded($group) 1
        continue
    }
    foreach term [$net getBTerms] {
        incr group_pins($group)
        if {[$term getName] in $control_ports} {
            set excluded($group) 1
        }
    }
    foreach term [$net getITerms] {
        set name [[$term getInst] getName]
        if {[info exists transparent($name)] || ![info exists class_of_cell($name)]} {
            continue
        }
        incr group_pins($group)
        set pin [[$term getMTerm] getName]
        if {$pin in $control_pins || $class_of_cell($name) eq "scan"} {
            set excluded($group) 1
        } elseif {$pin ne "SCD"} {
            lappend group_cells($group) $name
            if {[$term isOutputSignal]} {
                lappend group_drivers($group) $name
            }
        }
    }
}

set unit_classes [lsort -unique [dict values $units]]
set used_groups 0
foreach group [array names group_cells] {
    set joined [lsort -unique $group_cells($group)]
    if {[info exists excluded($group)] || $group_pins($group) > $max_group_pins || [llength $joined] < 2} {
        continue
    }
    incr used_groups
    foreach name $joined {
        lappend neighbours($name) {*}[lsearch -all -inline -exact -not $joined $name]
    }
    if {[info exists group_drivers($group)]} {
        foreach driver [lsort -unique $group_drivers($group)] {
            foreach name [lsearch -all -inline -exact -not $joined $driver] {
                lappend loads($driver) $name
                lappend drivers($name) $driver
            }
        }
    }
}
foreach {name class} [array get class_of_cell] {
    if {$class in $unit_classes} {
        set unit_of($name) $class
    }
}
puts "$used_groups signal net groups kept, [array size unit_of] cells and macros with a unit name"

# Each round, every unnamed cell takes the unit that most of the cells in its list have, as they stood after the
# previous round, and a tie keeps the cell's unit. After the first round only the cells that list a changed cell
# vote again, and with revote off only those still without a unit.
proc vote_rounds {phase array_name feedback_name revote max_rounds} {
    global members unit_of class_of_cell
    upvar #0 $array_name cells_around $feedback_name feedback
    set pending [lmap name [dict get $members logic] {
        if {![info exists cells_around($name)]} continue
        set name
    }]
    set round 0
    while {[llength $pending] && $round < $max_rounds} {
        incr round
        set changes {}
        foreach name $pending {
            if {!$revote && [info exists unit_of($name)]} {
                continue
            }
            set votes [dict create]
            foreach neighbour $cells_around($name) {
                if {[info exists unit_of($neighbour)]} {
                    dict incr votes $unit_of($neighbour)
                }
            }
            if {![dict size $votes]} {
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set current [expr {[info exists unit_of($name)] ? $unit_of($name) : ""}]
            if {![dict exists $votes $current] || [dict get $votes $current] < [dict get $votes $best]} {
                lappend changes $name $best
            }
        }

        array unset next_votes
        foreach {name unit} $changes {
            set unit_of($name) $unit
            if {[info exists feedback($name)]} {
                foreach cell $feedback($name) {
                    if {$class_of_cell($cell) eq "logic"} {
                        set next_votes($cell) 1
                    }
                }
            }
        }
        set pending [array names next_votes]
        set reached [llength [lmap name [dict get $members logic] {
            if {![info exists unit_of($name)]} continue
            set name
        }]]
        puts [format "units by %s, round %3d: %6d cells changed unit, %6d reached" $phase $round \
            [expr {[llength $changes] / 2}] $reached]
    }
    if {[llength $pending]} {
        puts "units by $phase stopped after $max_rounds rounds with [llength $pending] cells still to vote"
    }
}

# unit by connectivity
# An unnamed cell first takes the unit of the cells that it drives, so that the logic in front of a register goes to
# that register's unit as in the source hierarchy, where the units register their data outputs. Voting over all
# neighbours alone gave the partial products of the lanes to the tap store, whose operand registers feed them.
# Cells whose loads have no unit after that, such as drivers of left-out groups, take the unit of all neighbours.
vote_rounds loads loads drivers 1 200
vote_rounds neighbours neighbours neighbours 0 200

# final classes
set classified [dict create]
foreach {class group text} $classes {
    dict set classified $class {}
}
foreach {class group text} $classes {
    foreach name [dict get $members $class] {
        if {$class eq "logic" && [info exists unit_of($name)]} {
            dict lappend classified $unit_of($name) $name
        } else {
            dict lappend classified $class $name
        }
    }
}
puts [format "%-36s %5s %7s %7s" class group before after]
foreach {class group text} $classes {
    puts [format "%-36s %5d %7d %7d" $text $group [llength [dict get $members $class]] \
        [llength [dict get $classified $class]]]
}

# labels
set labels {}

dict for {spare_group places} $spare_groups {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set in_use [llength [lsearch -all [dict keys $used_spares] spare_${spare_group}_*]]
    set text [expr {$in_use ? "$spare_group, $in_use in use" : $spare_group}]
    lappend labels [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 12}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}] "left center" 12 $text
}

# A buffer memory's index is {slot, bit 11 of the sample index}, so each holds one half of one slot.
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^buffer_macros\\\[([0-3])\\\]\.} $name -> index]} {
        set use [format "symbol buffer slot %d, half %d" [expr {$index / 2}] [expr {$index % 2}]]
    } elseif {[regexp {^history_banks\\\[([0-9]+)\\\]\.} $name -> index]} {
        set use "history bank $index"
    } elseif {[regexp {^u_tap_memory\.} $name]} {
        set use "taps and errors"
    } else {
        error "macro $name has no known use"
    }
    set box [$inst getBBox]
    lappend labels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        center 14 $use
}

# The lanes share one colour and spread around the tap memory, so each is labelled at the mean position of its
# cells in the square where they are densest.
set lane_square 200.0
set lane_cells [dict create]
foreach name [dict get $members lanes] {
    regexp {^lanes\\\[([0-9]+)\\\]\.} $name -> lane
    lassign [[$block findInst $name] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend lane_cells $lane [list [expr {int($x / $lane_square)}] [expr {int($y / $lane_square)}]] $x $y
}
dict for {lane cells} $lane_cells {
    set squares [dict create]
    foreach {square x y} $cells {
        dict lappend squares $square $x $y
    }
    set densest {}
    dict for {square points} $squares {
        if {[llength $points] > [llength $densest]} {
            set densest $points
        }
    }
    set xs [lmap {x y} $densest { set x }]
    set ys [lmap {x y} $densest { set y }]
    lappend labels [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        center 14 "lane $lane"
}

foreach interface {smp fft car dem rem axi} {
    set xs {}
    set ys {}
    foreach term [$block getBTerms] {
        if {[string match ${interface}_* [$term getName]]} {
            set pin [$term getBBox]
            lappend xs [expr {[$pin xMin] / double($dbu)}] [expr {[$pin xMax] / double($dbu)}]
            lappend ys [expr {[$pin yMin] / double($dbu)}] [expr {[$pin yMax] / double($dbu)}]
        }
    }
    if {![llength $xs]} {
        error "no ports ${interface}_*"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set edges [list [list $x0 west] [list [expr {$die_width - $x1}] east] [list $y0 south] \
        [list [expr {$die_height - $y1}] north]]
    switch [lindex [lsort -real -index 0 $edges] 0 1] {
        west { lappend labels -15 [expr {($y0 + $y1) / 2}] "right center" 12 ${interface}_* }
        east { lappend labels [expr {$die_width + 15}] [expr {($y0 + $y1) / 2}] "left center" 12 ${interface}_* }
        south { lappend labels [expr {($x0 + $x1) / 2}] -15 "top center" 12 ${interface}_* }
        north { lappend labels [expr {($x0 + $x1) / 2}] [expr {$die_height + 15}] "bottom center" 12 ${interface}_* }
    }
}

lappend labels 0 [expr {$die_height + 60}] "bottom left" 14 \
    [format "%s, die %.2f by %.2f um" [$block getName] $die_width $die_height]

# legend
# Each swatch is a block of the widest spacer cell, placed below the die for the picture alone, so that it is
# drawn exactly as the cells of its group.
set spacer ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && ($spacer eq "" || [$master getWidth] > [$spacer getWidth])} {
            set spacer $master
        }
    }
}
set legend_columns 3
set legend_top -120.0
set legend_pitch 70.0
set swatch_width 60.0
set swatch_height 30.0
set swatches {}
set index 0
foreach {class group text} $classes {
    set x0 [expr {($index % $legend_columns) * $die_width / $legend_columns}]
    set y0 [expr {$legend_top - ($index / $legend_columns) * $legend_pitch - $swatch_height}]
    for {set y 0} {$y + [$spacer getHeight] <= $swatch_height * $dbu} {incr y [$spacer getHeight]} {
        for {set x 0} {$x + [$spacer getWidth] <= $swatch_width * $dbu} {incr x [$spacer getWidth]} {
            set cell [odb::dbInst_create $block $spacer legend_${class}_[llength $swatches]]
            $cell setLocation [expr {round($x0 * $dbu) + $x}] [expr {round($y0 * $dbu) + $y}]
            $cell setPlacementStatus PLACED
            lappend swatches [$cell getName] $group
        }
    }
    set named [llength [dict get $members $class]]
    set count [llength [dict get $classified $class]]
    if {$class in $unit_classes} {
        set text [format "%s (%d + %d)" $text $named [expr {$count - $named}]]
    } else {
        set text [format "%s (%d)" $text $count]
    }
    lappend labels [expr {$x0 + $swatch_width + 15}] [expr {$y0 + $swatch_height / 2}] "left center" 12 $text
    incr index
}
set note_y [expr {$y0 - 40}]
lappend labels 0 $note_y "left center" 12 \
    "Unit counts are named cells + unnamed cells assigned by connectivity, to the unit that most of their loads have," \
    0 [expr {$note_y - 40}] "left center" 12 \
    "or else most of their neighbours, on signal nets of at most $max_group_pins pins."
set picture_bottom [expr {$note_y - 80}]

# Highlight groups are drawn at about 40% opacity on black, so the saved picture is dark until it is brightened.
proc draw {} {
    global classes classified labels swatches die_width die_height picture_bottom

    foreach control {Nets/* Layers/* Instances/StdCells/* Instances/Physical/* Blockages/* Misc/Instances/*} {
        gui::set_display_controls $control visible false
    }

    foreach {class group text} $classes {
        foreach name [dict get $classified $class] {
            gui::highlight_inst $name $group
        }
    }
    foreach {name group} $swatches {
        gui::highlight_inst $name $group
    }

    foreach {x y anchor size text} $labels {
        add_label -position [list $x $y] -anchor $anchor -color white -size $size $text
    }
    gui::add_ruler [expr {$die_width - 500}] -50 $die_width -50 "" scale 0

    save_image -area [list -150 $picture_bottom [expr {$die_width + 150}] [expr {$die_height + 140}]] -width 1600 \
        $::env(PICTURE)
}

gui::show draw false
