[files]
synth = "build/eco/schedule_synth/1_synth.v"
def = "build/echo_eq_spares/final.def"
gds = "build/echo_eq_spares/final.gds"

[frozen]
start = "build/echo_eq_schedule/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells, every one named spare_ by the ECO stage, with their tie nets"

# Bounds from the specification's section Spare cells: 32 groups of 19 spares and 6 tie cells, and the 192 tie
# nets, the only nets that the stage routes. The router also moves a few wires of neighbouring nets beside the
# spare pins (5 on the base, 1 on the reduced outline), and nets near an antenna limit get a bridge (3 on the base),
# so the bound on rerouted nets is the tie nets and 18 more.
# No start cell moves or is removed, fill cells aside, which the frozen check does not count.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 210

[[rebuilt]]
committed = "views/echo_eq-base-1.2.lef"
built = "build/echo_eq_spares/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-base-1.2_slow_1p08V_125C.lib"
built = "build/echo_eq_spares/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.2_typ_1p20V_25C.lib"
built = "build/echo_eq_spares/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.2_fast_1p32V_m40C.lib"
built = "build/echo_eq_spares/views/echo_eq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.2.pins.tcl"
built = "build/echo_eq_spares/views/echo_eq.pins.tcl"
