package require json

set block $::env(BLOCK)
set build $::env(BUILD)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set report_file $::env(SIGNOFF_OUT)/report.json
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$block/setup.tcl
source $root/flow/$block/views.tcl

set mode $::env(MODE)
set corners {slow_1p08V_125C fast_1p32V_m40C}
set failed 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}

# The script's messages and its error, if any. with_output_to_variable would return an error as if it were the
# output.
proc messages_of {script {error_name ""}} {
    if {$error_name ne ""} {
        upvar 1 $error_name error
    }
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} error]
    set text [string trim [sta::redirect_string_end]]
    if {!$code} {
        set error ""
    }
    return $text
}

proc ns {seconds} {
    expr {$seconds * 1e9}
}

proc format_slack {value} {
    if {$value eq "none"} {
        return none
    }
    format %.3f $value
}

proc worst_of {values kinds} {
    set found {}
    foreach kind $kinds {
        if {[dict exists $values $kind]} {
            lappend found [dict get $values $kind]
        }
    }
    expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}
}

# plain SDC
# Every command must be one of SDC's own, with object queries as the only nested commands, and no variable
# outside a braced name.
set sdc_commands {
    create_clock create_generated_clock current_design set_case_analysis set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
    set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units
}
set query_commands {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_nets get_pins get_ports}

proc plain_sdc_problems {file} {
    global sdc_commands query_commands
    set in [open $file]
    set text [read $in]
    close $in
    set problems {}
    if {[string first /opt/signoff $text] >= 0} {
        lappend problems "names /opt/signoff"
    }
    foreach word {source at_mean_arrival mean_clock_arrival} {
        if {[regexp "\\m$word\\M" $text]} {
            lappend problems "names $word"
        }
    }
    foreach line [split [string map [list \\\n " "] $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        if {[lindex [split $line " "] 0] ni $sdc_commands} {
            lappend problems "command [lindex [split $line " "] 0] is not plain SDC"
        }
        if {[string first "\$" $bare] >= 0} {
            lappend problems "a variable outside a braced name: $line"
        }
        foreach {- nested} [regexp -all -inline {\[(\S+)} $bare] {
            if {$nested ni $query_commands} {
                lappend problems "nested command $nested: $line"
            }
        }
    }
    return $problems
}

# Port settings of write_sdc text as {command port side edge} -> {clock value reference}, other lines as they
# stand. The reference pin's name is left out, because sign-off takes it at each corner on its own.
proc written_constraints {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set ports {}
    set others {}
    foreach line $lines {
        if {$line eq "" || [string match {#*} $line] || [string match {current_design *} $line]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) .*\[get_ports \{?([^{} ]+?)\}?\]$} $line \
                -> command value port]} {
            regexp {\-clock \[get_clocks \{?([^{} \]]+)} $line -> clock
            set side [expr {[regexp { -min } $line] ? "min" : [regexp { -max } $line] ? "max" : "both"}]
            set edge [expr {[regexp { -rise } $line] ? "rise" : [regexp { -fall } $line] ? "fall" : "both"}]
            set reference [regexp { -reference_pin } $line]
            dict set ports [list $command $port $side $edge] [list $clock [expr {double($value)}] $reference]
        } elseif {[regexp {^(set_driving_cell|set_load) (.*) \[get_ports \{?([^{} ]+?)\}?\]$} $line \
                -> command options port]} {
            regsub {\-library \S+ } $options {} options
            dict set ports [list $command $port] $options
        } else {
            lappend others $line
        }
    }
    return [list $ports [lsort $others]]
}

proc compare_constraints {mine theirs} {
    lassign $mine my_ports my_others
    lassign $theirs their_ports their_others
    set differences {}
    dict for {key value} $their_ports {
        if {![dict exists $my_ports $key]} {
            lappend differences "missing $key"
        } elseif {[dict get $my_ports $key] ne $value} {
            lappend differences "$key is [dict get $my_ports $key], sign-off's $value"
        }
    }
    dict for {key value} $my_ports {
        if {![dict exists $their_ports $key]} {
            lappend differences "extra $key"
        }
    }
    foreach line $their_others {
        if {$line ni $my_others} {
            lappend differences "missing '$line'"
        }
    }
    foreach line $my_others {
        if {$line ni $their_others} {
            lappend differences "extra '$line'"
        }
    }
    return $differences
}

foreach input [concat $report_file $views/$block.$mode.sdc $build/final.v \
        [lmap corner $corners { string cat $views/${block}_$corner.spef }] \
        [lmap corner $corners { string cat $::env(SIGNOFF_OUT)/timing/$mode/$corner/effective.sdc }]] {
    if {![file exists $input]} {
        fail "$mode: no $input"
    }
}
if {$failed} {
    exit 1
}

# sign-off's figures
set in [open $report_file]
set report [json::json2dict [read $in]]
close $in
set signoff {}
foreach item [dict get $report checks slack items] {
    if {[regexp {^(\w+)/(\w+)/(\w+)$} [dict get $item name] -> item_kind item_mode item_corner]
            && [scan [dict get $item text] %f value] == 1} {
        dict set signoff $item_mode $item_corner $item_kind $value
    }
}

# design
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $build/final.v
link_design $block
foreach corner $corners {
    read_spef -corner $corner $views/${block}_$corner.spef
}

# constraints
# source is refused while the hand-off file is read, so one that still needs the sign-off installation fails here.
set file $views/$block.$mode.sdc
set problems [plain_sdc_problems $file]
rename ::source ::sourced_file
proc ::source {args} {
    error "the hand-off constraints source [lindex $args end]"
}
set messages [messages_of { read_sdc $file } error]
rename ::source {}
rename ::sourced_file ::source
foreach message [list $error $messages] {
    if {$message ne ""} {
        lappend problems "read_sdc: [string map {\n {; }} $message]"
    }
}
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    lappend problems "the SDC procedures of the sign-off installation were loaded"
}
foreach problem $problems {
    fail "$mode: [file tail $file] $problem"
}
set loaded [expr {![llength $problems]}]

# The port settings as the timer holds them must be sign-off's own for the mode, reference pins aside. Sign-off
# writes its effective constraints in fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
close [file tempfile written handoff.sdc]
write_sdc -digits 6 $written
set mine [written_constraints $written]
file delete $written
foreach corner $corners {
    set effective $::env(SIGNOFF_OUT)/timing/$mode/$corner/effective.sdc
    set differences [compare_constraints $mine [written_constraints $effective]]
    if {[llength $differences]} {
        set first [lrange $differences 0 4]
        fail "$mode $corner: [llength $differences] differences from sign-off's constraints, first $first"
    } else {
        lassign $mine ports others
        puts "$mode $corner: [dict size $ports] port settings and [llength $others] other lines as sign-off's"
    }
}

# unconstrained endpoints
# Spare flip-flops have their clock pins tied low, so registers without a clock are listed apart and must all be
# spares.
set messages [messages_of {
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
} error]
if {$messages ne "" || $error ne ""} {
    fail "$mode: check_setup: [string map {\n {; }} [string trim "$error $messages"]]"
}
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
    dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set unclocked_function [lsearch -all -inline -not -glob $unclocked spare_*]
if {[llength $unclocked_function]} {
    fail "$mode: [llength $unclocked_function] register clock pins without a clock, first [lrange $unclocked_function 0 4]"
} else {
    puts "$mode: [llength $unclocked] register clock pins without a clock, all on spare flip-flops"
}

# worst slack by kind
# Each endpoint's worst path is sorted as sign-off sorts its items: by the check at the register, or as an
# output where the path ends at a port.
set late_kinds {setup recovery output_setup}
set early_kinds {hold removal output_hold}
foreach corner $corners {
    if {!$loaded} {
        fail "$mode $corner: not timed, the constraints did not load"
        continue
    }
    set period none
    set worst {}
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1] {
            set role [$path_end check_role]
            if {[$path_end is_output_delay]} {
                set kind output_[expr {$side eq "max" ? "setup" : "hold"}]
            } elseif {![regexp {(setup|hold|recovery|removal)$} $role -> kind]} {
                fail "$mode $corner: [get_full_name [$path_end pin]] ends in a check of kind '$role'"
                continue
            }
            set clock [$path_end target_clk]
            if {$clock ne "NULL" && [get_name $clock] eq "clk"} {
                set period [ns [$clock period]]
            }
            set slack [ns [$path_end slack]]
            if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
                dict set worst $kind $slack
            }
        }
    }

    # record tolerance of sign-off, 2% of the core clock's period
    if {$period eq "none"} {
        fail "$mode $corner: no path is captured by clk"
        continue
    }
    set tolerance [expr {0.02 * $period}]
    set verdict PASS
    set details {}
    foreach kind [concat $late_kinds $early_kinds] {
        set value [expr {[dict exists $worst $kind] ? [dict get $worst $kind] : "none"}]
        set reference none
        if {[dict exists $signoff $mode $corner $kind]} {
            set reference [dict get $signoff $mode $corner $kind]
        }
        if {$value eq "none" || $reference eq "none" || abs($value - $reference) > $tolerance} {
            set verdict FAIL
        }
        lappend details [format "%s %s (sign-off %s)" $kind [format_slack $value] [format_slack $reference]]
    }
    set signoff_here [expr {[dict exists $signoff $mode $corner] ? [dict get $signoff $mode $corner] : {}}]
    puts [format "%s %s %s: setup %s ns (sign-off %s), hold %s ns (sign-off %s), tolerance %.3f ns" $verdict $mode \
        $corner [format_slack [worst_of $worst $late_kinds]] [format_slack [worst_of $signoff_here $late_kinds]] \
        [format_slack [worst_of $worst $early_kinds]] [format_slack [worst_of $signoff_here $early_kinds]] $tolerance]
    puts "    [join $details {, }]"
    if {$verdict eq "FAIL"} {
        incr failed
    }
}

exit [expr {$failed ? 1 : 0}]
