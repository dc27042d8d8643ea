source [file join [file dirname [info script]] lib.tcl]

load_stage 7_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# inferred gates
# A gate that synthesis inferred drives its registers without a tree, so it is moved to the middle of them. A gate
# whose registers lie further apart than the split limit, or that drives more registers than its clock slew allows,
# is copied, and each copy takes a group of registers, split across the longer side of the box until every group
# fits.
if {[info exists inferred_gates] && $inferred_gates} {
    set chip [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    proc span {iterms} {
        set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
        list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
    }

    proc groups {iterms limit} {
        lassign [span $iterms] x0 y0 x1 y1
        if {[llength $iterms] < 2 || (($x1 - $x0) + ($y1 - $y0) <= $limit && [llength $iterms] <= $::gate_split_sinks)} {
            return [list $iterms]
        }
        set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        set sorted [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
        }} $axis] $iterms]
        set half [expr {[llength $sorted] / 2}]
        concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [groups [lrange $sorted $half end] $limit]
    }

    proc move_to {inst iterms} {
        lassign [span $iterms] x0 y0 x1 y1
        set master [$inst getMaster]
        $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
        $inst setPlacementStatus PLACED
    }

    set limit [expr {round($gate_split_limit * $dbu)}]
    set copies 0
    set inferred 0
    foreach inst [$chip getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match $unit_gate_pattern [$inst getName]]} {
            continue
        }
        incr inferred
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
        set parts [groups $sinks $limit]
        move_to $inst [lindex $parts 0]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set name [$inst getName]_copy$index
            set copy [odb::dbInst_create $chip [$inst getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $chip ${name}_clock]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $copy_net
            }
            move_to $copy $part
            incr copies
        }
    }
    global_connect
    detailed_placement
    puts "inferred clock gates: $inferred, copies added: $copies"
}

# trunks
source [file join [file dirname [info script]] $block clock_tree.tcl]
detailed_placement
set trunk_rule [list [string map {- :} $trunk_layers] *2]
create_ndr -name clock_trunk -spacing $trunk_rule -width $trunk_rule
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# leaf trees
# The fanout limit of the library binds the clock nets too, and the tree builder keeps to it above the
# leaf clusters only when the design carries it.
set_max_fanout $clock_fanout [current_design]
set tree_options {}
stage_hook clock_tree
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_buffers -sink_clustering_size $leaf_cluster \
    {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the registers, which exists only now: read the
# constraints again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# balance
# The leaf trees differ in depth with their number of sinks. A tree that ends early gets a chain of buffers
# ahead of its leaf buffer, one for each step of delay that it lacks. The step is measured again on each tree
# after each round, so the first round rounds down. The memories are balanced to a fixed lead over the
# registers, because their data inputs hold for about 1 ns after the clock at the slow corner.
# A tree's sinks are the loads found through the cells that match balance_through.
proc tree_sinks {net} {
    global balance_through
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [load_pins $current] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set through 0
            foreach pattern $balance_through {
                if {[string match $pattern $master]} {
                    set through 1
                }
            }
            if {$through} {
                lappend nets [output_net $cell]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

set sinks [dict create]
set steps [dict create]
set memory_cells {}
foreach net $leaf_nets {
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    dict set sinks $leaf [tree_sinks $net]
    dict set steps $leaf $pad_step
    if {[get_full_name $leaf] in $memory_leaves} {
        lappend memory_cells $leaf
    }
}
set added [dict create]
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means [dict map {leaf pins} $sinks { mean_arrival $pins }]
    dict for {leaf count} $added {
        dict set steps $leaf [expr {max(0.05, ([dict get $means $leaf] - [dict get $before $leaf]) / $count)}]
    }
    if {!$round} {
        set latest [tcl::mathfunc::max {*}[dict values [dict filter $means script {leaf mean} {
            expr {$leaf ni $memory_cells}
        }]]]
    }
    set before $means
    set added [dict create]
    dict for {leaf mean} $means {
        set target [expr {$leaf in $memory_cells ? $latest - $memory_clock_lead : $latest}]
        set count [expr {max(0, int(($target - $mean) / [dict get $steps $leaf] + ($round ? 0.5 : 0.0)))}]
        set head $leaf
        for {set pad 0} {$pad < $count} {incr pad} {
            set name [get_full_name $leaf]_pad
            set head [insert_buffer -buffer_cell $pad_buffer -load_pins [input_of $head] -location [cell_xy $leaf] \
                -buffer_name $name -net_name $name]
            lappend trunk_cells $head
        }
        if {$count} {
            dict set added $leaf $count
        }
    }
    set registers [dict values [dict filter $means script {leaf mean} { expr {$leaf ni $memory_cells} }]]
    puts [format "balance round %d: register trees from %.3f to %.3f ns, %d trees padded" $round \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [dict size $added]]
    if {![dict size $added]} {
        break
    }
}
set_dont_touch $trunk_cells
detailed_placement

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 8_clock_tree 1
report_stage 8_clock_tree
report_clock_latency -digits 3 >> $build/reports/8_clock_tree.rpt
report_clock_skew -digits 3 >> $build/reports/8_clock_tree.rpt
