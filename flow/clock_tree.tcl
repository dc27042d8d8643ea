source [file join [file dirname [info script]] lib.tcl]

load_stage 7_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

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
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [load_pins $current] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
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
