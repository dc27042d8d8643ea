[files]
synth = "build/echo_eq_reduced/1_synth.v"
def = "build/echo_eq_reduced/final.def"
gds = "build/echo_eq_reduced/final.gds"

# The reduced outline keeps the base's ports and the order of the pins along every edge. The place of the north,
# east and west pins from the north-west corner is checked by 'make pins', because the pins key compares shapes
# from the south-west origin, which moves with the south edge. The logic key is left out: the scan chains are
# stitched again by location, which changes the scan input of 4,815 flops, so equiv instead proves the final
# netlist against the base's synthesized netlist, with scan held off.
[frozen]
start = "build/echo_eq/final.def"
keep = ["ports", "pin_order"]

# The reduced outline at RTL freeze is 2,495.04 by 1,580.04 um, 3,942,263.0016 um2, which the bound rounds up to
# the next square micrometre.
[[goal]]
figure = "die_area_um2"
max = 3942264

# Committed hand-off views, compared with those of the last 'make views VARIANT=reduced'
[[rebuilt]]
committed = "views/echo_eq-reduced.lef"
built = "build/echo_eq_reduced/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-reduced_slow_1p08V_125C.lib"
built = "build/echo_eq_reduced/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced_typ_1p20V_25C.lib"
built = "build/echo_eq_reduced/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced_fast_1p32V_m40C.lib"
built = "build/echo_eq_reduced/views/echo_eq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced.pins.tcl"
built = "build/echo_eq_reduced/views/echo_eq.pins.tcl"
