source [file join [file dirname [info script]] lib.tcl]

load_stage 2_floorplan
set chip [ord::get_db_block]
set db [ord::get_db]

# enable net
set enable_port [$chip findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $chip scan_en]
    $enable_port connect $enable
}

# flop swap
# A scan flop has two more pins than its plain twin, so each flop is rebuilt under its own name with the same
# nets, place and orientation.
set swapped 0
foreach inst [$chip getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $chip [$db findMaster [dict get $scan_flops $master]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
}
puts "scan flops: $swapped"

# inferred clock gates
# A gate that synthesis inferred gets scan_mode on its test enable, as the unit gates have, so that every gate is
# open in shift.
set mode [[$chip findBTerm scan_mode] getNet]
set joined 0
foreach inst [$chip getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set tie [$test_enable getNet]
    if {$tie eq $mode} {
        continue
    }
    $test_enable connect $mode
    incr joined
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "inferred clock gates joined to scan_mode: $joined"

save_stage 3_scan_swap
