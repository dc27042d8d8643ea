# deliberate test bug: the hand-off constraints still source the SDC procedures of the sign-off installation (check_handoff_sdc)
1a\
source /opt/signoff/sdc.tcl
