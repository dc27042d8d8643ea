[files]
synth = "build/eco/clipped_synth/1_synth.v"
def = "build/echo_eq_reduced_metal/final.def"
gds = "build/echo_eq_reduced_metal/final.gds"

# The change joins spare cells of release 1.2 by metal and vias alone: the same cells in the same places, fill
# included.
[frozen]
start = "build/echo_eq_reduced_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The cell plan changes the pins of 75 nets, 25 of them new, and the stage routes only those. The router also moves
# wires of a few neighbouring nets, a clock leaf among them (9 on the base in the build that fixed the fanout), so
# the bound is the plan's nets and 16 more.
[[goal]]
figure = "nets_rerouted"
max = 91

[[rebuilt]]
committed = "views/echo_eq-reduced-1.3.lef"
built = "build/echo_eq_reduced_metal/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-reduced-1.3.pins.tcl"
built = "build/echo_eq_reduced_metal/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-reduced-1.3_slow_1p08V_125C.lib"
built = "build/echo_eq_reduced_metal/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced-1.3_typ_1p20V_25C.lib"
built = "build/echo_eq_reduced_metal/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-reduced-1.3_fast_1p32V_m40C.lib"
built = "build/echo_eq_reduced_metal/views/echo_eq_fast_1p32V_m40C.lib"
