[files]
synth = "build/echo_eq/1_synth.v"
def = "build/echo_eq/final.def"
gds = "build/echo_eq/final.gds"

# Committed hand-off views, compared with those of the last 'make views VARIANT=base'
[[rebuilt]]
committed = "views/echo_eq-base.lef"
built = "build/echo_eq/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-base_slow_1p08V_125C.lib"
built = "build/echo_eq/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-base_typ_1p20V_25C.lib"
built = "build/echo_eq/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-base_fast_1p32V_m40C.lib"
built = "build/echo_eq/views/echo_eq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/echo_eq-base.pins.tcl"
built = "build/echo_eq/views/echo_eq.pins.tcl"
