set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$chip getCoreArea]

# A trunk node is named by the halves taken from the core, across x at even levels and across y at odd ones:
# "" is the core, and with three levels "010" is one of the eight leaf regions.
proc node_box {path} {
    global core dbu
    set box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    set level 0
    foreach half [split $path ""] {
        lassign $box x0 y0 x1 y1
        if {$level % 2 == 0} {
            set middle [expr {($x0 + $x1) / 2}]
            set box [expr {$half ? [list $middle $y0 $x1 $y1] : [list $x0 $y0 $middle $y1]}]
        } else {
            set middle [expr {($y0 + $y1) / 2}]
            set box [expr {$half ? [list $x0 $middle $x1 $y1] : [list $x0 $y0 $x1 $middle]}]
        }
        incr level
    }
    return $box
}

proc node_centre {path} {
    lassign [node_box $path] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc leaf_of {x y} {
    global trunk_levels
    set path ""
    for {set level 0} {$level < $trunk_levels} {incr level} {
        lassign [node_centre $path] cx cy
        append path [expr {$level % 2 == 0 ? $x >= $cx : $y >= $cy}]
    }
    return $path
}

proc load_pins {net} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc input_of {inst} {
    get_pins -of_objects $inst -filter "direction == input"
}

proc output_net {inst} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

proc add_buffer {name loads location} {
    global trunk_buffer trunk_cells trunk_nets
    set inst [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location $location \
        -buffer_name $name -net_name $name]
    lappend trunk_cells $inst
    lappend trunk_nets [output_net $inst]
    return $inst
}

# Build the trunk of one clock net: the H-tree down to a leaf buffer for each leaf region at the centre of its
# sinks, and a spine from the root buffer up to the centre of the core. Every leaf is the same number of buffers
# from the root, so the trunk is balanced before the leaf trees are built below it. Memory clock pins get leaf
# buffers of their own, because they are balanced to an earlier arrival than the registers.
proc build_trunk {name net root} {
    global trunk_levels trunk_spacing leaf_nets memory_leaves
    set groups [dict create]
    foreach pin [load_pins $net] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$master in $::macro_masters ? "memory" : "leaf"}]
        dict lappend groups [list [leaf_of {*}[pin_xy $pin]] $kind] $pin
    }

    set drivers [dict create]
    foreach key [lsort [dict keys $groups]] {
        lassign $key path kind
        set pins [dict get $groups $key]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [pin_xy $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        set leaf [add_buffer ${name}_${kind}_$path $pins $centre]
        lappend leaf_nets [output_net $leaf]
        if {$kind eq "memory"} {
            lappend memory_leaves [get_full_name $leaf]
        }
        dict lappend drivers $path $leaf
    }

    for {set level [expr {$trunk_levels - 1}]} {$level >= 0} {incr level -1} {
        set parents [dict create]
        dict for {path insts} $drivers {
            dict lappend parents [string range $path 0 end-1] {*}$insts
        }
        set drivers [dict create]
        dict for {path children} $parents {
            set label [expr {$path eq "" ? "centre" : $path}]
            set loads [concat {*}[lmap child $children { input_of $child }]]
            dict set drivers $path [list [add_buffer ${name}_trunk_$label $loads [node_centre $path]]]
        }
    }

    # spine, first up from the root and then across
    set head [lindex [dict get $drivers ""] 0]
    lassign $root root_x root_y
    lassign [node_centre ""] centre_x centre_y
    set rise [expr {abs($centre_y - $root_y)}]
    set length [expr {$rise + abs($centre_x - $root_x)}]
    set stages [expr {int($length / $trunk_spacing)}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $rise} {
            set location [list $root_x [expr {$root_y + ($centre_y > $root_y ? $along : -$along)}]]
        } else {
            set location [list [expr {$root_x + ($centre_x > $root_x ? 1 : -1) * ($along - $rise)}] $centre_y]
        }
        set label [expr {$stage ? "spine_$stage" : "root"}]
        set head [add_buffer ${name}_$label [input_of $head] $location]
    }
}

set trunk_cells {}
set trunk_nets {}
set leaf_nets {}
set memory_leaves {}

# roots
# The gates sit beside the clock pins. The free registers of each clock hang from a buffer of their own beside
# the gates, so that every trunk starts at the root.
proc cell_xy {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {[$box yMax] / double($::dbu)}]
}

set gate_pattern [expr {[info exists unit_gate_pattern] ? $unit_gate_pattern : "*"}]
set gates [lsort [lmap inst [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    expr {[string match $gate_pattern [get_full_name $inst]] ? [get_full_name $inst] : [continue]}
}]]
set roots {}
foreach gate $gates {
    set name [string map {u_ "" _gate.u_cell "" . _} $gate]
    lappend roots $name [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]] [cell_xy [get_cells $gate]]
}

foreach port {clk clk_axi} {
    set free {}
    foreach pin [load_pins $port] {
        set load [get_cells -of_objects $pin]
        if {[get_property $load ref_name] ne "sg13g2_slgcp_1" || [get_full_name $load] ni $gates} {
            lappend free $pin
        }
    }
    set pin_box [[$chip findBTerm $port] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [lindex [cell_xy [get_cells [lindex $gates 0]]] 1]
    set split [insert_buffer -buffer_cell $free_root_buffer -load_pins $free -location [list $port_x $y] \
        -buffer_name ${port}_free_split -net_name ${port}_free]
    lappend trunk_cells $split
    lappend roots ${port}_free [output_net $split] [cell_xy $split]
}

# A clock port with more gates and free buffers than the fanout limit feeds them through two root buffers beside
# the gates, so that every trunk of that clock starts one buffer later and the trunks stay alike.
foreach port {clk clk_axi} {
    set loads [load_pins $port]
    if {[llength $loads] <= $clock_fanout} {
        continue
    }
    set pin_box [[$chip findBTerm $port] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [lindex [cell_xy [get_cells [lindex $gates 0]]] 1]
    set half [expr {([llength $loads] + 1) / 2}]
    add_buffer ${port}_root_0 [lrange $loads 0 [expr {$half - 1}]] [list [expr {$port_x - 10}] $y]
    add_buffer ${port}_root_1 [lrange $loads $half end] [list [expr {$port_x + 10}] $y]
}

foreach {name net root} $roots {
    build_trunk $name $net $root
}
