set chip [ord::get_db_block]
set spare [$chip findInst spare_g00_nand2_0]

# the net of the first function register's data input
foreach inst [$chip getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        break
    }
}
$spare setDoNotTouch 0
$net setDoNotTouch 0
[$spare findITerm Y] connect $net
puts "fault: spare_g00_nand2_0/Y drives [$net getName]"
