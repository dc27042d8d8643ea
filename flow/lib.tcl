set block $::env(BLOCK)
set build [file normalize $::env(BUILD)]
source [file join [file dirname [info script]] $block setup.tcl]

proc read_views {} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    global sdc rc_file
    read_sdc $sdc
    source $rc_file
}

proc load_stage {stage} {
    global build
    read_views
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage {def 0}} {
    global build
    write_db $build/$stage.odb
    if {$def} {
        write_def $build/$stage.def
    }
}

# Options that only one layout tool takes come from its hook for the stage, if it has one.
proc stage_hook {stage} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$stage.tcl]
    }
}

proc report_stage {stage} {
    global build
    set report $build/reports/$stage.rpt
    report_design_area > $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
