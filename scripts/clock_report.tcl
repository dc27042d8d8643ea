set block echo_eq
source flow/$block/setup.tcl
set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/$block/final.def"}]
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 2.7}]
set spef [file rootname $def].clock.spef

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef

# sinks
# Registers only: the clock gates sit at the root, and the memories are clocked early on purpose.
proc sinks {clock} {
    global macro_masters
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $macro_masters} {
            lappend memories $pin
        } elseif {![string match sg13g2_slgcp_* $master]} {
            lappend registers $pin
        }
    }
    list $registers $memories
}

proc arrivals {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The late arrival carries the constraints' late derate. The nominal one is printed beside it.
set failures 0
set all {}
puts [format "clock    %9s %8s %8s %8s %8s %10s %12s" registers min mean max skew nominal_max memories_mean]
foreach clock {clk clk_axi} {
    lassign [sinks $clock] registers memories
    if {![llength $registers]} {
        puts "FAIL: no register on $clock"
        incr failures
        continue
    }
    set late [arrivals $registers]
    set_timing_derate -late 1.0
    set nominal [arrivals $registers]
    set_timing_derate -late 1.05
    set memory_mean [expr {[llength $memories] ? [format %.3f [mean [arrivals $memories]]] : "-"}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    puts [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f %10.3f %12s" $clock [llength $registers] $low [mean $late] \
        $high [expr {$high - $low}] [tcl::mathfunc::max {*}$nominal] $memory_mean]
    lappend all {*}$late
    if {$high > $limit} {
        puts [format "FAIL: insertion delay of %s is %.3f ns, over the limit of %.3f ns" $clock $high $limit]
        incr failures
    }
}
if {[llength $all]} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f" both [llength $all] $low [mean $all] $high [expr {$high - $low}]]
}
puts "slow corner, extracted parasitics, times in ns from the clock pins"

# by leaf tree and inferred gate
# Each register is traced up its clock net to the leaf buffer of its trunk, noting the inferred gate that it
# passes, if any.
proc driver_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    expr {[llength $driver] ? [get_cells -of_objects $driver] : ""}
}

set trees [dict create]
set inferred [dict create]
foreach clock {clk clk_axi} {
    foreach pin [lindex [sinks $clock] 0] {
        set arrival [get_property $pin arrival_max_rise]
        set gate ""
        set tree "root"
        set cell [driver_cell $pin]
        while {$cell ne ""} {
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![string match clkbuf_* $name] && [regexp {_(leaf|memory)_[01]{3}[0-9]*$} $name]} {
                set tree $name
                break
            }
            if {[string match sg13g2_slgcp_* $master]} {
                if {$gate eq "" && ![string match u_*_gate.u_cell $name]} {
                    set gate $name
                }
                set input [get_pins $name/CLK]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set input [get_pins $name/A]
            } else {
                break
            }
            set cell [driver_cell $input]
        }
        dict lappend trees $tree $arrival
        if {$gate ne ""} {
            dict lappend inferred $gate $arrival
        }
    }
}

proc spread_line {name values} {
    format "%-40s %9d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] [tcl::mathfunc::min {*}$values] \
        [mean $values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc by_latest {table} {
    lsort -real -decreasing -index 1 [lmap {name values} $table {
        list $name [tcl::mathfunc::max {*}$values]
    }]
}

puts ""
puts [format "%-40s %9s %8s %8s %8s %8s" "leaf tree" registers min mean max spread]
foreach entry [by_latest $trees] {
    set name [lindex $entry 0]
    puts [spread_line $name [dict get $trees $name]]
}

puts ""
puts [format "inferred gates: %d, with %d registers" [dict size $inferred] \
    [tcl::mathop::+ 0 {*}[lmap {name values} $inferred { llength $values }]]]
puts [format "%-40s %9s %8s %8s %8s %8s" "inferred gate, ten latest" registers min mean max spread]
foreach entry [lrange [by_latest $inferred] 0 9] {
    set name [lindex $entry 0]
    puts [spread_line $name [dict get $inferred $name]]
}

if {$failures} {
    puts "clock_report: $failures failures in $def"
    exit 1
}
puts "clock_report: $def meets the insertion limit of $limit ns"
