set chip [ord::get_db_block]

# a used spare whose output is cut, or on a layout without used spares one listed as used that drives nothing
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    namespace eval ::used [list source $::env(SPARES_USED)]
    set inst [$chip findInst [lindex $::used::metal_spares 0]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            $inst setDoNotTouch 0
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
            puts "fault: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
        }
    }
} else {
    namespace eval ::used { set metal_spares {spare_g00_nand2_0} }
    puts "fault: spare_g00_nand2_0 listed as used"
}
