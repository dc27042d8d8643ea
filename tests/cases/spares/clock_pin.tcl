set chip [ord::get_db_block]
set spare [$chip findInst spare_g00_sdfrbpq_1]

# the clock of the first function register
foreach inst [$chip getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        break
    }
}
set pin [$spare findITerm CLK]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$net setDoNotTouch 0
$pin connect $net
puts "fault: spare_g00_sdfrbpq_1/CLK on [$net getName]"
