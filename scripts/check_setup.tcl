set block echo_eq
source flow/$block/setup.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$block/7_place.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def
set chip [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# constraints
# A name in a constraint that matches nothing is a warning of the timer as the file is read, which the caller
# finds in the log.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_sdc constraints/$block.$mode.sdc
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock \
        -loops -generated_clocks
}
# The spare flip-flops have their clock pins tied low until a change puts them to use, so their pins are the
# only unclocked ones allowed, and only when the count says so.
source flow/$block/spares.tcl
set spare_pins 0
set unclocked 0
foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\s*(\S+)/CLK$} $line -> inst] && [string match ${spare_prefix}* $inst]} {
        incr spare_pins
    } elseif {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked]} {
        continue
    } elseif {$line ne ""} {
        fail "$mode constraints: $line"
    }
}
if {$unclocked != $spare_pins} {
    fail "$mode constraints: $unclocked unclocked register pins, $spare_pins of them on spare flip-flops"
}
puts "$mode constraints checked"

# macros
set macros {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$chip getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[$inst getName] < [$other getName] && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "[llength $macros] macros checked"
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# supplies
set open 0
foreach inst [$chip getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {!$open} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are on no net"
}
foreach name {VDD VSS} {
    set net [$chip findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
        fail "supply net $name has no grid"
    }
}

if {$failures} {
    puts "check_setup: $failures failures in $def"
    exit 1
}
puts "check_setup: $def has clean constraints, macros and supplies"
