# Release 2.0: the base outline laid out anew from release 1.3's RTL, with the clock gates that synthesis infers,
# the clock tree of the specification's section Release 2.0 and the spares placed before routing. The design is
# release 1.3's patched copy, which 'make eco_copy' writes.
include = ["signoff/echo_eq.limits.toml", "signoff/echo_eq.common.toml", "signoff/echo_eq.base.power.toml"]
name = "echo_eq-base-2.0"
design = "build/eco/clipped/design.json"

[vars]
variant = "base"

[files]
synth = "build/echo_eq_release2/1_synth.v"
def = "build/echo_eq_release2/final.def"
gds = "build/echo_eq_release2/final.gds"

# Full-load power at most 90% of release 1.3's 24.305 mW on this outline.
[[goal]]
figure = "power_mw"
max = 21.87

[[rebuilt]]
committed = "views/echo_eq-base-2.0.lef"
built = "build/echo_eq_release2/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-base-2.0.pins.tcl"
built = "build/echo_eq_release2/views/echo_eq.pins.tcl"

[[rebuilt]]
committed = "views/echo_eq-base-2.0_slow_1p08V_125C.lib"
built = "build/echo_eq_release2/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-2.0_typ_1p20V_25C.lib"
built = "build/echo_eq_release2/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-2.0_fast_1p32V_m40C.lib"
built = "build/echo_eq_release2/views/echo_eq_fast_1p32V_m40C.lib"
