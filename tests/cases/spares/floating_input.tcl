set chip [ord::get_db_block]
set inst [$chip findInst spare_g00_sdfrbpq_0]
set pin [$inst findITerm D]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "fault: spare_g00_sdfrbpq_0/D disconnected"
