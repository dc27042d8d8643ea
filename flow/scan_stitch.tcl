source [file join [file dirname [info script]] lib.tcl]

load_stage 5_global_place
set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a clock net back through clock gates and buffers to its input port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set net NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove the cells that drove a net whose last load is gone, back through buffers.
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        set next NULL
        if {$driver ne ""} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# flops by clock domain
set masters [dict values $scan_flops]
set domains [dict create clk {} clk_axi {}]
set first_stages {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which is no scan domain"
    }
    dict lappend domains $port $inst
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        set driver [driver_of $data]
        if {[string match *dbBTerm* $driver] && [$driver getName] in $reset_ports} {
            lappend first_stages $inst
        }
    }
}

# Order a domain's flops along a serpentine over horizontal bands and cut the order into chains of equal length.
proc chains_of {flops count} {
    global scan_band dbu
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }]
    set chains {}
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $ordered $from $to]
    }
    return $chains
}

set chains [concat \
    [chains_of [dict get $domains clk] [expr {$scan_chains - $scan_axi_chains}]] \
    [chains_of [dict get $domains clk_axi] $scan_axi_chains]]

# stitching
# A chain never ends on the first stage of a reset synchronizer. Such a flop is moved to the head of its chain.
set report [open $build/reports/6_scan_chains.rpt w]
set chain 0
foreach flops $chains {
    if {[lindex $flops end] in $first_stages} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set scan_in [$chip findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $chip "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "scan_${chain}_$position"]
        incr position
    }
    set scan_out [$chip findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    prune $tied
    set domain [expr {$chain < $scan_chains - $scan_axi_chains ? "clk" : "clk_axi"}]
    puts $report [format "%d %s %d %s %s" $chain $domain [llength $flops] [[lindex $flops 0] getName] \
        [[lindex $flops end] getName]]
    incr chain
}
close $report

save_stage 6_scan_stitch
