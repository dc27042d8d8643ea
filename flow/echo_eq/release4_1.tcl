# release 4.1
# Release 4.0's layout with the slot choice of the specification's section Symbol schedule mended.
source [file join [file dirname [info script]] release4.tcl]

# ECO
# Sign-off reads the slow corner with the nominal extraction's capacitance times 1.12, so the ECO round repairs
# the nets that are over a slew or capacitance limit at that scale.
set eco_electrical_scale 1.12
