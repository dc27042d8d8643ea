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

save_stage 3_scan_swap
