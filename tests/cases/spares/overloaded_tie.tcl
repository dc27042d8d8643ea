set chip [ord::get_db_block]
set full [$chip findNet spare_g00_tie_0]
set other [$chip findNet spare_g00_tie_1]

# one load of the second tie moves to the first
foreach iterm [$other getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        [$iterm getInst] setDoNotTouch 0
        $full setDoNotTouch 0
        $other setDoNotTouch 0
        $iterm connect $full
        break
    }
}
puts "fault: spare_g00_tie_0 given a load of spare_g00_tie_1, [llength [$full getITerms]] pins"
