# release 4.0
# The memory test of the specification's section Release 4.0 in release 3.0's compact floorplan.
source [file join [file dirname [info script]] release3.tcl]

# global placement
set test_stages 1
