set chip [ord::get_db_block]
set cells [dict create]
foreach inst [$chip getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend cells $group $inst
    }
}

# the group farthest west by the mean of its cells
set west ""
dict for {group insts} $cells {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { [$inst getBBox] xMin }]] / double([llength $insts])}]
    if {$west eq "" || $x < $west_x} {
        set west $group
        set west_x $x
    }
}
set nets [dict create]
foreach inst [dict get $cells $west] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${west}_* [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    $net setDoNotTouch 0
}
foreach inst [dict get $cells $west] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
dict for {name net} $nets {
    odb::dbNet_destroy $net
}
puts [format "fault: group %s removed, %d cells and %d tie nets, mean x %.1f um" [string range $west 6 end] \
    [llength [dict get $cells $west]] [dict size $nets] [expr {$west_x / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
