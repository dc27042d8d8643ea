source [file join [file dirname [info script]] .. flow lib.tcl]

# typical corner, as the idle power check reads it
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(POWER_DB)
read_sdc $sdc
set_propagated_clock [all_clocks]

# A SPEF written by the idle power check is read as it is. A placed database gets the placement estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
read_vcd -nets -scope $::env(VCD_SCOPE) $::env(VCD)

# clock network
# Walk each clock from its port through buffers, inverters and gates. Every cell on the way is a clock cell,
# and remembers the gate above it ("root" above the first gate).
set clock_class [dict create]
set clock_gate [dict create]
set queue {}
foreach port {clk clk_axi} {
    lappend queue [get_nets $port] root
}
while {[llength $queue]} {
    set queue [lassign $queue net above]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $clock_class $name]} {
            continue
        }
        if {[string match sg13g2_*lgcp_* $master]} {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            dict set clock_class $name gate
            dict set clock_gate $name $above
            set below $name
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            if {[regexp {_pad\d*$} $name]} {
                set class padding
            } elseif {[regexp {^clkbuf_|_(leaf|memory)_[01]+\d*$} $name]} {
                set class leaf
            } else {
                set class trunk
            }
            dict set clock_class $name $class
            dict set clock_gate $name $above
            set below $above
        } else {
            continue
        }
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            lappend queue [get_nets -of_objects $out] $below
        }
    }
}

# clock pins of the registers
# A second pass holds every data, scan and reset pin and every output of the registers still, so that a
# register's power is its clock pin's alone.
set registers [get_cells -filter "is_sequential == 1 && is_macro == 0"]
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            continue
        }
        lappend still $pin
    }
}

# units
# A cell keeps its module's path in its name. One that the layout added takes the module of the nearest named
# cell that it drives, through other unnamed cells.
proc prefix {name} {
    set name [string map {\\ {}} $name]
    if {[string first . $name] < 0} {
        return ""
    }
    return [lindex [split $name .] 0]
}

proc unit_of {inst} {
    set seen [dict create]
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            set unit [prefix [get_full_name $cell]]
            if {$unit ne ""} {
                return $unit
            }
            foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
                    set reader [get_cells -of_objects $load]
                    set key [get_full_name $reader]
                    if {![dict exists $seen $key]} {
                        dict set seen $key 1
                        lappend next $reader
                    }
                }
            }
        }
        set front $next
    }
    return top
}

set table [open $::env(REPORT) w]
puts $table "instance\tcell\tclass\tgate\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
        continue
    }
    dict set powers $name [sta::instance_power $inst [sta::cmd_scene]]
}
set_power_activity -pins $still -activity 0 -duty 0
set clock_pin [dict create]
foreach inst $registers {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    dict set clock_pin [get_full_name $inst] $internal
}

foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {![dict exists $powers $name]} {
        continue
    }
    set master [get_property $inst ref_name]
    set gate -
    if {[dict exists $clock_class $name]} {
        set class [dict get $clock_class $name]
        set gate [dict get $clock_gate $name]
    } elseif {[get_property [get_lib_cells -of_objects $inst] is_memory] || [string match RM_IHPSG13_* $master]} {
        set class memory
    } elseif {[dict exists $clock_pin $name]} {
        set class register
    } elseif {[regexp {^(hold|rebuffer|fanout|load_slew|split|wire|max_length|input|output)\d+$} $name]} {
        set class buffer
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set class buffer
    } elseif {[string match spare_* $name]} {
        set class spare
    } else {
        set class logic
    }
    set pin_power [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0}]
    if {$class in {gate trunk padding leaf}} {
        set unit -
    } else {
        set unit [unit_of $inst]
    }
    puts $table [join [list [string map {\\ {}} $name] $master $class [string map {\\ {}} $gate] $unit \
        {*}[lrange [dict get $powers $name] 0 2] $pin_power] \t]
}
close $table
puts "parasitics: $parasitics"
