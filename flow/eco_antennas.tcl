source [file join [file dirname [info script]] eco.tcl]

# The ECO round routes its nets again without the margin, so the pass runs once more on the whole layout, with
# bridges as well as diodes. Extraction stops on a net that the pass left open.
set antenna_stage 11_eco
set antenna_repair_options {}
source [file join [file dirname [info script]] antenna_margin.tcl]
extract
puts [format "after the antenna pass: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

save_stage 11_eco 1
report_stage 11_eco
